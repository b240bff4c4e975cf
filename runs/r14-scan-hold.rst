Run 14: hold margin behind scan_in[16] before detailed routing
===============================================================

Run 14 is ``make signoff`` (8 threads a stage, 14 for the detailed route)
in a clone of main at commit ``00532b5``, on a copy of run 13's build:
synthesis, placement and the tree stage are run 13's
(``runs/r13-tied-spares.rst``), whose inputs are unchanged, and every
stage from global routing on is its own. Its flow differs from run 13's
in one place, the global-route stage's constraints: the register behind
``scan_in[16]`` (``u_axi_slave.r_data[18]``, the first flop of chain 16)
gets 40 ps of hold uncertainty on its clock pin at that stage, 30 ps over
the constraints' 10 ps.

Why: that input's delay counts from a register's clock pin at the mean
arrival of ``axi_clk``, whose tree runs through a chain of 24 delay
buffers. Launch and capture then take the chain on different derates
with no common-path credit, and routed parasitics widened the gap: on
run 12's routed database this endpoint missed hold by 18.0 ps at SS and
12.2 ps at FF after the global-route repair to the 5 ps margin, and it
alone stayed short after the ECO stage's Vt swaps (1.6 ps at SS, 5.5 ps
at FF), which sent run 12's ECO stage down its rerouting path. The ECO
stage and the later stages read the flow constraints afresh, without the
extra uncertainty.

Global route
------------

No overflow (M2 32.0%, M3 47.0%, M4 15.9%, M5 28.3%, M6 25.2%, M7 3.4%
used), 776.1 mm, 9 min. The stage log names the one clock pin that took
the uncertainty:

.. code-block:: text

   Hold uncertainty 40 ps on 1 clock pins behind scan_in[16]: u_axi_slave.r_data[18]$_SDFFE_PN0P_/CLK

After repair on global-route parasitics (``build/flow/groute_report.txt``,
timed with the extra uncertainty), two cells more than run 13:

.. code-block:: text

   Cells 59929, cell area 8901 um2, LVT 17141, RVT 35641, SLVT 7147 (11.9% SLVT, limit 25%)
   slow setup WNS    -20.9 ps  TNS     -124.1 ps  11 failing endpoints
   slow hold  WNS     13.8 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.3 ps  TNS        0.0 ps  0 failing endpoints

Detailed route
--------------

The router (14 threads) began at 04:40 on an otherwise idle machine and
ended with no violation after 3 h 22 min (peak 31.8 GB):

.. code-block:: text

   iteration      0      1     2    3   4  5  6
   violations 16972   1893   971   36   1  1  0
   minutes     54.5   75.1  39.5 21.4 4.9 0.6 4.8

Run 12's router took 3 h 38 min through 17,155, 1,721, 870, 20, 3, 3, 0;
release 1.0's runs 10 and 11 took 126 and 153 min through 16,139, 1,692,
848, 12, 5, 1, 1, 0.

ECO stage, first pass
---------------------

On the routed database's extraction the ECO stage
(``build/flow/eco_report.txt``) read:

.. code-block:: text

   Routed database, on extracted parasitics
   Cells 59929, cell area 8901 um2, LVT 17141, RVT 35641, SLVT 7147 (11.9% SLVT, limit 25%)
   Spare cells 672: 59929 cells with spares, 59257 without spares
   slow setup WNS      3.7 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     11.6 ps  TNS        0.0 ps  0 failing endpoints
   fast setup WNS    176.4 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS     -3.9 ps  TNS      -10.0 ps  5 failing endpoints
   Vt swaps: 16, after 1.9 min
   After the Vt swaps
   fast hold  WNS     -0.5 ps  TNS       -0.5 ps  1 failing endpoints
   Worst setup 3.73 ps, worst hold -0.52 ps, 28 slew or load misses

The register behind ``scan_in[16]`` no longer misses: after the swaps the
axi_clk group's worst hold is +10.5 ps at FF, and the five worst hold
endpoints of the clk group are scan inputs (SI) at -0.52, +2.32, +2.34,
+2.36 and +2.38 ps. The one miss left, -0.52 ps at FF, is a scan hop with
no logic between the two registers, read by a timing run on the swapped
database:

.. code-block:: text

   Startpoint: u_green.u_lane.voltage_code.mantissa_2[13]$_DFF_P_ (SDFHx1, LVT)
   Endpoint:   u_config.u_tables_green.g_recip[6].u_recip.data_out[2]$_DFF_P_/SI (SDFHx1, RVT)
   launch clock 239.8 ps (leaf buffer clkbuf_leaf_282_clk_regs, 21 registers)
   capture clock 276.2 ps (behind the table's clock gate)
   clock-to-QN 47.2 ps; required 287.91, arrival 287.39

So the stage took its rerouting path: hold repair to the 5 ps margin
found 116 endpoints and added 117 HB4xp67 and 7 other cells, and dropped
the wiring of 130 nets. The ECO's router began at about 08:05 and read
2,485 violations after its first iteration (66 min, 9 threads, peak 29.5
GB), at the pace of run 12's. It could not end, with the final stage,
the Vt-recovery ECO and sign-off after it, before the machine's session
ended, so it was stopped at 09:20 in its second iteration. In that pass,
the stage's repair also read the global-route stage's extra 30 ps on the
register behind ``scan_in[16]``, because it sources that stage's
preparation script; the stage should read the flow constraints alone
there (open).

ECO stage, second pass
----------------------

The data-path swaps cannot delay ``mantissa_2[13]``'s launch without
costing setup on its functional paths, but the clock path of that register
has buffers of its own below the tree's balancing level. The ECO stage
now delays the launch of a path still short of hold by slower twins of
the clock buffers in front of its launching register, one flavor at a
time, where the endpoint gains and the registers behind the buffer keep
their setup and hold margins (``dmu_vt_hold_skew`` in ``flow/eco_vt.tcl``);
as the setup-side clock swaps, it needs no new wiring. The ECO stage was
started again at 09:28 on the same routed database and read the same
figures; the new step made no swap:

.. code-block:: text

   Vt swaps: 16, after 2.0 min
   Clock Vt swaps for hold: 0, after 3.1 min
   fast hold  WNS     -0.5 ps  TNS       -0.5 ps  1 failing endpoints

so the stage took its rerouting path again (the same 116 endpoints under
the 5 ps margin, 117 hold buffers) and was stopped at 09:34, before its
router. A timing run on the swapped database read why: swapping the
launching register's leaf buffer ``clkbuf_leaf_282_clk_regs``
(BUFx12f, SLVT) to its RVT twin took the endpoint to +2.6 ps and the
worst hold to +2.3 ps with worst setup unchanged (+3.7 ps at SS), but the
step's walk of the clock path stopped at that buffer, because beside its 20
registers it drives ``clkload86``, an inverter with an open output that the
tree builder added for balance, which the walk took for a load it could
not judge. The walk now passes over such dummy loads.

ECO stage, third pass
---------------------

Started at 09:40 on the same routed database, the stage closed timing by
swaps alone and kept the route stage's wiring (``build/flow/eco_report.txt``):

.. code-block:: text

   Vt swaps: 16, after 2.2 min
   Clock Vt swap clkbuf_leaf_282_clk_regs BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L for hold at u_config.u_tables_green.g_recip[6].u_recip.data_out[2]$_DFF_P_/SI: -0.5 -> 0.6 ps, 20 registers behind it
   Clock Vt swap clkbuf_leaf_282_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R for hold at u_config.u_tables_green.g_recip[6].u_recip.data_out[2]$_DFF_P_/SI: 0.6 -> 2.6 ps, 20 registers behind it
   Clock Vt swaps for hold: 2, after 2.7 min
   The Vt swaps closed timing, so the route stage's wiring stands
   After the ECO, on extracted parasitics
   Cells 59929, cell area 8901 um2, LVT 17125, RVT 35658, SLVT 7146 (11.9% SLVT, limit 25%)
   Spare cells 672: 59929 cells with spares, 59257 without spares
   slow setup WNS      3.7 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     11.6 ps  TNS        0.0 ps  0 failing endpoints
   fast setup WNS    176.4 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.3 ps  TNS        0.0 ps  0 failing endpoints
   ECO finished after 3.9 min

``make signoff`` (final database, Vt-recovery ECO, both sign-off
configurations and the project's checks) was started on it at 09:47. It
ended with the machine before it finished (below).

Final database
--------------

``build/flow/final_report.txt`` (extracted parasitics, flow constraints):

.. code-block:: text

   slow setup WNS      3.7 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.3 ps  TNS        0.0 ps  0 failing endpoints
   slow    clk       879 port registers, ... worst 38.6 ps from their mean, 37.7 ps from the mean of all registers
   fast    clk       879 port registers, ... worst 23.7 ps from their mean, 26.7 ps from the mean of all registers
   Worst clock slew at a register, slow corner: 53.0 ps
   Worst clock slew at a tree cell, slow corner: 58.1 ps at clkbuf_repeat_160316913/A
   Worst clock slew at a tree cell, fast corner: 56.2 ps at clkload31/A

``make clock-latency`` on the final database with the parasitics of a
``signoff run signoff/dmu.toml --record`` on it (mean register arrival,
ps):

.. code-block:: text

   driver               clock      SS      TT      FF
   BUFx4 (constraints)  clk     374.2   292.2   249.6
   BUFx24               clk     368.8   288.9   247.1
   BUFx4 (constraints)  axi_clk 392.2   296.8   245.8
   BUFx24               axi_clk 389.3   295.0   244.6

The layout picture (``runs/r14-routed.png``, written by
``flow/layout_picture.py``) and the clock-tree picture
(``runs/r14-clock-tree.png``, written by ``flow/clock_picture.py``) are
the final stage's.

Sign-off of the final database
------------------------------

``signoff run signoff/dmu.toml --record --out build/signoff/dmu_rec -j 7``
on the final database, beside the Vt-recovery ECO (started 09:58, 27 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 292 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 327 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  clocks       16 of 16 items passed, 1055 s
   PASS  constrained  19 of 19 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 1641 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (``report.json``): setup +3.7 ps at SS; hold +11.6, +6.2 and
+2.3 ps at SS, TT and FF in both modes; port registers 37.7 ps from the
mean (at most 42.1); register clock slew 47.6 ps at TT; clock skew 116.5
ps; 59,929 placed cells, 8,900.5 um2 of cells, 663.7 mm of wire, no router
or DRC violation, IR drop 2.17%, 83.05 mW on the workload at TT (50.01 mW
of it the SRAM model's). The electrical check now holds every clock pin to
the constraints' 70 ps clock-path limit in both modes at each corner, and
the constrained check passed with the 96 spare flop clock pins tied low.
It wrote the dmu rows of the clone's ``runs/signoff.csv``: cell area, hold,
power, setup and wire length changed from release 1.0's. That file was not
committed before the run ended, so ``runs/signoff.csv`` still holds release
1.0's rows.

Project checks, run by hand beside the sign-off runs
----------------------------------------------------

On the same build, before ``make signoff`` reached them:

.. code-block:: text

   make check-floorplan   Floorplan check: all passed (17 of 17 chains reach their scan_out;
                          10485 flops on chains, 4 synchronizer and 96 spare flops off the chains)
   make check-layout      final:   SLVT 12.06% of 59257 cells without spares (11.92% with), RVT 59.04% (59.50%)
                          Layout check: all passed (die aspect 1.4000)
   make check-layout LAYOUT_DB=build/flow/vt_eco.odb VT_RECOVERY=1
                          Vt-recovery ECO: SLVT 7.59% without spares (7.51% with), RVT 72.05% (72.37%)
                          Layout check: all passed
   make leakage           cells at TT: final 166.183 uW (166.108 without the 672 spares, which leak 0.075),
                          Vt-recovery ECO 138.461 uW (138.386 without spares), 16.7% less;
                          SRAMs 773.400 uW both times (the SRAM model's one value; an estimate)

Against release 1.0 (150.08 and 121.27 uW, SLVT 10.28% and 5.69%) the
cells leak 11% more before and 14% more after the Vt-recovery ECO: the
revision has 1,094 more cells (672 of them spares) and 7,146 SLVT cells before the Vt-recovery ECO against 6,049.

``make clock-slew`` on the final database with that sign-off run's
parasitics (``CLOCK_SLEW_PARASITICS=build/signoff/dmu_rec/parasitics``),
against the constraints' 70 ps clock-path limit, every clock input pin
(13,574 on 2,806 clock nets) in each mode at each corner:

.. code-block:: text

   corner  register  sram  gate  tree   over   (worst slew, ps; both modes alike)
   SS      53.0      24.7  48.8  58.1   0
   TT      47.6      18.9  38.3  55.2   0
   FF      45.5      16.0  36.1  56.2   0
   # PASS: every clock pin within 70 ps

Release 1.0's tree read 222.5 ps at TT at its worst tree input (run 10).

End of the run
--------------

``make signoff``'s own run of ``signoff/dmu.toml`` gave SIGNOFF PASS (29
passed, the record check 17 of 17 against the rows above). Its run of
``signoff/dmu_vt.toml`` on the Vt-recovery ECO's database, and a separate
``signoff run signoff/dmu_vt.toml --record`` beside it, were still running
when the machine and its build were lost, as were the project's checks that
``make signoff`` runs after them (the clock-path slew check of the
Vt-recovery ECO's database, the four-state run, the write data proof, the
scan shift run and the hand-off views with their checks). None of these has
a result from run 14. The RTL and constraints changed after it (run 15), so
run 14 is not repeated.
