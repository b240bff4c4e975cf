Run 9: the flow's tree stage with useful skew, on run 8's placement
===================================================================

Run 9 takes run 8's placed database (the same synthesized netlist,
floorplan with the M7 straps and placement; the place stage's inputs have
not changed since run 8, and the stage hashes matched) through the flow's
tree stage at commit ``c12fc49``: run 6's tree stage with no lift buffer
and no moved pin on a net that a clock gate drives, a BUFx2 first and a
stronger last buffer in each delay chain (BUFx4f in front of more than four
registers, BUFx6f in front of more than twelve), useful skew after repair,
and a second repair (the plan, "Clocks, scan and Vt"). The tree ran on 8
threads.

Tree
----

The stage took 21.4 min. Its report on placement parasitics, ``clk`` only:

.. code-block:: text

   After balancing
   slow    clk     10398 registers, insertion delay mean 341.3 ps, 308.2 to 378.3 ps, spread 70.1 ps
   slow    clk       879 port registers, mean 362.1 ps, 333.2 to 378.3 ps, spread 45.1 ps,
                     worst 28.9 ps from their mean, 37.0 ps from the mean of all registers
   typical clk       879 port registers, ... worst 16.0 ps from their mean, 24.2 ps from the mean of all registers
   fast    clk       879 port registers, ... worst 10.7 ps from their mean, 21.3 ps from the mean of all registers
   Useful skew at u_blue.u_lane.voltage_code.sum_4[33]$_DFF_P_: setup -37.0 ps, outgoing 321.5 ps, hold 66.8 ps at FF: 2 buffers
   Useful skew at u_blue.u_lane.voltage_code.sum_4[35]$_DFF_P_: setup -27.3 ps, outgoing 305.9 ps, hold 42.0 ps at FF: 1 buffers
   Useful skew at u_blue.u_lane.voltage_code.sum_4[31]$_DFF_P_: setup -24.2 ps, outgoing 324.7 ps, hold 55.3 ps at FF: 1 buffers
   Useful skew at u_green.u_lane.divider.stage[2].carry.remainder[8]$_DFF_P_: setup -16.7 ps, outgoing 393.3 ps, hold 76.9 ps at FF: 1 buffers
   Worst clock slew at a register, typical corner: 48.1 ps at u_sense.u_exit_data.data_out[197]$_DFF_P_/CLK
   After repair
   slow setup WNS     -7.6 ps  TNS      -26.3 ps  5 failing endpoints
   slow hold  WNS      6.0 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      4.8 ps  TNS        0.0 ps  0 failing endpoints

The same stage without useful skew and with a BUFx4f at the end of the
sense exit chain left setup at -37.0 ps after repair on this placement, and
the sense exit registers' clock slew at 50.5 ps at TT (``runs/r08-m7-straps.rst``,
the fifth tree trial). The blue voltage-code sum registers that run 8's ECO
could not close are the three that took useful skew here.

Global route
------------

The stage took 15.6 min on 8 threads. No overflow, 778.3 mm of wire (run 8:
781.0 mm). After repair on global-route parasitics:

.. code-block:: text

   Cells 58835, cell area 8776 um2, LVT 17183, RVT 35611, SLVT 6041 (10.3% SLVT, limit 25%)
   slow setup WNS    -44.0 ps  TNS     -250.3 ps  15 failing endpoints
   slow hold  WNS     13.8 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      0.2 ps  TNS        0.0 ps  0 failing endpoints

Run 8 had -65.6 ps at 21 endpoints here, and the same tree stage without
useful skew -52.0 ps at 23. The tree on global-route parasitics, from the
global-routed database in a session of its own (``clk`` only):

.. code-block:: text

   slow    clk     10398 registers, insertion delay mean 354.4 ps, 312.2 to 402.7 ps, spread 90.5 ps
   slow    clk       879 port registers, mean 369.4 ps, 342.2 to 400.4 ps, spread 58.3 ps,
                     worst 31.1 ps from their mean, 46.0 ps from the mean of all registers
   fast    clk       879 port registers, mean 229.8 ps, 214.0 to 261.2 ps, spread 47.2 ps,
                     worst 31.4 ps from their mean, 36.1 ps from the mean of all registers
   Worst clock slew at a register, slow corner: 67.6 ps at u_sense.u_exit_data.data_out[197]$_DFF_P_/CLK
   Worst clock slew at a register, fast corner: 55.6 ps at u_sense.u_exit_data.data_out[197]$_DFF_P_/CLK

The port registers stand 46.0 ps from the mean of all registers at SS,
against sign-off's 42.1 ps. The 46 port registers more than 25 ps after
the mean are mostly at the ends of delay chains that the port pass put in
front of early port registers (``clkbuf_delay_*``; six hang on a lift
buffer), among them the fill
port's ``held_line``, the pixel output registers and ``pix_out_valid``: the
pass delays the early ones towards the port registers' own mean, 20.8 ps
above the mean of all registers at placement, and global-route wires add
more. The sense exit registers' clock slew is 67.6 ps at SS (run 8's tree:
115.8 ps), with a BUFx6f at the end of their chain.

Detailed route
--------------

The router ran unbounded on 14 threads and left no violation after eight
iterations, in 2 h 32 min, with a peak of 31.7 GB:

.. code-block:: text

   Number of violations = 16139   (36.2 min)
   Number of violations = 1692    (60.4 min)
   Number of violations = 848     (30.0 min)
   Number of violations = 12      (14.1 min)
   Number of violations = 5
   Number of violations = 1
   Number of violations = 1
   Number of violations = 0

Run 8's router took 2 h 55 min through 16,439, 1,733 and 775 violations.

The clock tree on the routed database's extraction (the ECO stage's
``eco_routed.spef``), read in a session of its own with the flow's clock
summary (``dmu_clock_summary``), ``clk`` only:

.. code-block:: text

   slow    clk     10398 registers, insertion delay mean 310.2 ps, 271.9 to 359.1 ps, spread 87.2 ps
   slow    clk       879 port registers, mean 326.6 ps, 293.2 to 347.3 ps, spread 54.1 ps,
                     worst 33.4 ps from their mean, 37.1 ps from the mean of all registers
   fast    clk     10398 registers, insertion delay mean 199.3 ps, 169.2 to 257.1 ps, spread 87.8 ps
   fast    clk       879 port registers, mean 205.2 ps, 190.4 to 228.7 ps, spread 38.2 ps,
                     worst 23.4 ps from their mean, 29.3 ps from the mean of all registers
   Worst clock slew at a register, slow corner: 57.3 ps at u_sense.u_exit_data.data_out[197]$_DFF_P_/CLK
   Worst clock slew at a register, fast corner: 46.0 ps at u_sense.u_exit_data.data_out[197]$_DFF_P_/CLK

On extracted wires the port registers stand within sign-off's 42.1 ps at
SS and FF (TT is not loaded in that session), 8.9 ps better at SS than on
global-route parasitics, and the worst register clock slew is 57.3 ps at
SS; run 8's final database read 105.5 ps at SS for 76.5 ps at TT.

A clock repair step for the ECO stage was tried on this database in a
scratch session, not in the flow: each port register more than 32 ps from
the mean moved its clock pin up its delay chain to the net whose arrival
was within 25 ps. It moved 32 registers, and on the same parasitics
(changed nets unannotated) the worst port register read 44.1 ps from the
mean at SS, up from 37.1: twelve pixel-output registers had moved from a
BUFx4f chain end onto the BUFx2 ahead of it, which then drove them all.
Since the routed figures are already within the limit, the step was not
put into the flow; a repair of this kind would bypass a chain buffer in
place of moving pins onto a weaker one.

ECO
---

On the routed database's extracted parasitics, and after the stage's Vt
swaps (34):

.. code-block:: text

   Routed database, on extracted parasitics
   slow setup WNS    -19.4 ps  TNS      -68.0 ps  5 failing endpoints
   slow hold  WNS     -5.0 ps  TNS       -6.0 ps  2 failing endpoints
   fast hold  WNS     -5.1 ps  TNS      -18.6 ps  9 failing endpoints
   After the Vt swaps
   slow setup WNS     -9.1 ps  TNS      -24.8 ps  4 failing endpoints
   slow hold  WNS     10.6 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints
   Hold met (worst 2.01 ps) after the setup repair, so no hold repair
   Repair: 11 cells added, 20 resized, 0 removed, after 2.5 min
   After repair, before routing
   slow setup WNS      5.1 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints
   Nets changed: 85, of which 74 still had wiring, now dropped

Run 8 was at -37.7 ps before and -25.9 ps after its swaps. Here the swaps
left 9.1 ps at four endpoints, so the stage went on to its rerouting path,
now without hold repair: 11 new cells (8 HB1xp67, 2 BUFx6f, 1 BUFx2) and 20
resized ones met setup and hold on the mixed parasitics before routing. Its
router was in its first iteration at this writing, and the final stage,
sign-off, the Vt-recovery ECO and the hand-off views were to follow it in
one chain (``make final``, then ``make signoff``). That chain ended,
unfinished, in the router's first iteration. The ECO stage was then run
again from the routed database, with the same inputs, its router on 9
threads (``ECO_ROUTE_THREADS``), followed by the same chain. Its Vt swaps
and repair before routing repeated the figures above. The router assigned
tracks to every net again and swept the whole design in each of its first
two iterations; it ended with no violation after five, in 2 h 22 min on 9
threads (834, 616, 615, 10, 0), with no marker and no antenna miss. On the
ECO database's extraction:

.. code-block:: text

   After the ECO, on extracted parasitics
   Cells 58846, cell area 8776 um2, LVT 17160, RVT 35636, SLVT 6050 (10.3% SLVT, limit 25%)
   slow setup WNS    -15.0 ps  TNS      -39.2 ps  4 failing endpoints
   slow hold  WNS     10.6 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.7 ps  TNS        0.0 ps  0 failing endpoints
   ECO finished after 146.3 min

The repair that read +5.1 ps on global routes of the changed nets ended
6 ps worse than the Vt swaps alone once those nets were routed. The final
stage ran on this database (the same four blue voltage-code endpoints at
-15.0 ps); its sign-off chain was stopped in the Vt-recovery ECO, since
the ECO stage had changed by then (below).

ECO stage with clock Vt swaps
-----------------------------

The four endpoints left after the data-path swaps capture at
``u_blue.u_lane.voltage_code.sum_4[31..35]``, three of them behind the
useful-skew buffers of the tree stage, and launch from
``shift_3[0..4]``, LVT registers on a leaf whose buffer reads 91.9 ps of
delay (a long wire in front of it). Two changes to the ECO stage's swaps
(commit ``ace41a1``), both without new wiring:

- a data-path swap also stands where the endpoint keeps its slack and the
  cell's own output gains, so that the several launching registers of one
  endpoint (sum_4[34] had three within 3 ps) can each take a faster twin;
- useful skew by slower twins of the clock buffers in front of a register
  still short of setup, where the buffer reaches at most 24 registers, no
  port register, clock gate or SRAM, the registers behind it keep their
  setup and hold slack or the margins, and their clock slew stays under
  60 ps at SS; Vt swaps of the data paths then restore the hold margin.

In a scratch session on the routed database's extraction, with the
stage's own procedures:

.. code-block:: text

   Vt swaps: 36
   After the Vt swaps
   slow setup WNS     -3.8 ps  TNS       -4.8 ps  2 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints
   Clock Vt swap clkbuf_skew_49219546 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L for sum_4[35]: -3.8 -> -0.5 ps
   Clock Vt swap clkbuf_skew_49219546 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R for sum_4[35]: -0.5 -> 5.1 ps
   Clock Vt swap clkbuf_leaf_244_clk_regs BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L for sum_4[34]: -1.1 -> 5.4 ps, 20 registers behind it
   Clock Vt swap clkbuf_skew_49319547 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L for sum_4[31]: 0.9 -> 4.2 ps
   Vt repair of hold, round 1: 1 paths under the margin, 1 swaps
   slow setup WNS      3.4 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     10.6 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints

Setup and hold close there with the route stage's wiring, so the stage
takes its Vt-only path. The ECO stage at that commit then ran from run 9's
routed database in a build of its own.

Final database
--------------

The ECO stage at commit ``ace41a1`` ran from run 9's routed database (the
route stage's inputs unchanged, so its hashes matched) on 6 threads and
took its Vt-only path in 3.5 min: 36 data-path swaps, 4 clock swaps and 1
more hold swap. Its report on the ECO database's fresh extraction, and the
final stage's report on the final database:

.. code-block:: text

   After the ECO, on extracted parasitics
   Cells 58835, cell area 8776 um2, LVT 17150, RVT 35638, SLVT 6047 (10.3% SLVT, limit 25%)
   slow setup WNS      3.4 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     10.6 ps  TNS        0.0 ps  0 failing endpoints
   fast setup WNS    180.1 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints
   slow    clk       879 port registers, mean 326.6 ps, 293.2 to 347.3 ps, spread 54.1 ps,
                     worst 33.4 ps from their mean, 37.0 ps from the mean of all registers

.. figure:: r09-routed.png

   Run 9's final database, M3 to M7 (the route stage's wiring).

.. figure:: r09-clock-tree.png

   Run 9's clock trees on the final database.

Whole sign-off of that final database
-------------------------------------

``signoff run signoff/dmu.toml --record -j 6`` on it (with the pending rows
for slack, clocks and record taken out for the run):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 745 s
           fail slew/func/SS: 7 pins over; worst hold19945/Y 0.4269 ns (at most 0.32), hold19966/Y 0.3697 ns (at most 0.32)
           fail slew/shift/SS: 7 pins over; worst hold19945/Y 0.4269 ns (at most 0.32), hold19966/Y 0.3697 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 747 s
   PASS  clocks       16 of 16 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 2014 s
   figures: ... setup_slack_ns=0.003402 hold_slack_ns=0.001022 ...
   SIGNOFF FAIL dmu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: slack (setup +3.4 ps at SS, hold +1.0 ps at FF,
+5.4 ps at TT), clocks (port registers 37.0 ps from the mean, clock slew
49.0 ps at TT, clock skew 87.8 ps), DRC, LVS, routing, IR drop (1.96%),
power (81.1 mW) and the function checks. The seven slew misses are the
outputs of HB4xp67 hold buffers in RVT and the pins they drive, placed by
hold repair on global-route parasitics; they stood so in the routed
database before the ECO (426.9 ps at hold19945/Y there too, in a scratch
session on its extraction). The record file that this run wrote was not
kept.

The ECO stage now repairs slew over 300 ps at SS by faster twins where
hold keeps its margin, ahead of the clock swaps, and bounds every data-path
swap by the flow's 260 ps (commit ``38904a1``). In a scratch session on the
routed database's extraction, 11 swaps (HB4xp67 RVT to LVT, two on to
SLVT) left no pin over 320 ps, the worst 298.8 ps at hold19945/Y, with
setup +3.4 ps and hold +2.0 ps as before.

Sign-off of the final database
------------------------------

The ECO stage at commit ``38904a1`` ran again from run 9's routed database
and took its Vt-only path in 3.7 min: 36 data-path swaps, 11 slew swaps, 4
clock swaps and 1 hold swap, with setup +3.4 ps at SS and hold +2.0 ps at
FF on its fresh extraction. The final stage ran on it, and then
``signoff run signoff/dmu.toml --record -j 6``, with no pending row left for
``dmu``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  clocks       16 of 16 items passed
   PASS  routing, lvs, ir, power, gatesim, equiv, crossings, rtl, bench, coverage
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1814 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8775.5 wire_length_um=6.6728e+05 power_mw=81.1 period_ns=0.8418
            setup_slack_ns=0.003402 hold_slack_ns=0.001022 timed_endpoints=46146 ...
   SIGNOFF PASS dmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its ``report.json``: setup +3.4 ps at SS (shift mode +800.8 ps), hold
+10.6 ps at SS, +5.4 ps at TT and +1.0 ps at FF in both modes; port
registers 37.0 ps from the mean clock arrival (at most 42.1), clock slew
49.0 ps at TT (at most 60), clock skew 87.8 ps, insertion delay 335.6 ps
(``axi_clk``); 58,835 placed cells, 8,775.5 um2 of cells, utilization
58.9%; 667.3 mm of wire; no router marker and no DRC marker in a judged
rule (99 of 494 windows); IR drop 1.96%; 81.1 mW on the workload at TT, of
which 50.0 mW is the SRAM model's (estimate). ``runs/signoff.csv`` comes
from this run.

The project's own checks on this final database, run beside the sign-off
with the commands of ``make signoff``: the four-state reset
simulation, the write data proof, the scan shift simulation through all 17
chains (17 passed), the Vt mix and outline check (``make check-layout``:
SLVT 10.28% of 58,835 cells) and the TT leakage (``make leakage``) passed.
The floorplan check stopped before it ran, because it computed a stage hash
file at the same moment as the Vt-recovery ECO's make in the same build;
it is run again below.

The floorplan check, run again by itself in the same build, passed on the
placed database (17 of 17 chains reach their scan_out, 10,485 flops on
chains).

Vt-recovery ECO, its sign-off and the hand-off views
----------------------------------------------------

``make vt_eco`` on the final database (4 threads, 27.8 min): 8,600 swaps
(5,900 LVT to RVT, 970 SLVT to LVT, 1,730 SLVT to RVT), no cell moved or
resized, no regression against the final database at any corner; setup
+3.46 ps at SS and hold +1.93 ps at FF on the final stage's parasitics.
Then ``signoff run signoff/dmu_vt.toml --record -j 4``:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 291 s
   PASS  electrical   13 of 13 items passed, 982 s
   PASS  slack        36 of 36 items passed, 984 s
   PASS  clocks       16 of 16 items passed, 1536 s
   PASS  drc          3 of 3 items passed, 2279 s
   figures: ... power_mw=80.877 period_ns=0.8418 setup_slack_ns=0.004455 hold_slack_ns=0.001931 ... vt_eco_leakage_mw=0.90098
   SIGNOFF PASS dmu_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks on the ECO database (``make check-layout`` with
``VT_RECOVERY=1``, ``make leakage``):

.. code-block:: text

   Final database               LVT 17157 (29.16%)  RVT 35629 (60.56%)  SLVT 6049 (10.28%)  of 58835
   Vt-recovery ECO database     LVT 12227 (20.78%)  RVT 43259 (73.53%)  SLVT 3349 (5.69%)   of 58835
   Leakage at TT, 25 C, cells   150.083 uW before, 121.265 uW after (-19.2%)
   SRAM macros                  773.400 uW both times (from the SRAM model's Liberty; an estimate)

``make handoff`` built the views from the ECO database and
``make handoff-check`` passed: the abstract (998 pins, supplies on M9), the
SPEF at every corner, and the Liberty models at SS and FF against the port
budgets, the thinnest the sense exit's setup at SS at +1.3 ps (run 8's
views: -22.9 ps). The figures are in the integration notes, "Check results
on run 9".

