Run 8: M7 straps, run 6's tree stage and the HB hold cells
===========================================================

Run 8 takes run 6's synthesized netlist through the whole flow again with
three changes: the power grid joins the M6 straps to the M8 mesh through M7
straps (the plan, Floorplan), the delay cells HB1xp67 to HB4xp67 are free
for hold repair from the tree on, and the tree stage is run 6's with the
leaf nets split again after balancing (the plan, "Clocks, scan and Vt").
Floorplan and placement ran on 8 threads, the tree and global route on 8,
detailed routing on 14, from commit ``80dbeb0``. The run's number 7 went to
no run.

Placement
---------

.. image:: r08-place.png
   :width: 100%

.. code-block:: text

   Cells 52325, cell area 7940 um2, SRAM area 16758 um2, utilization 56.5%
   Global placement overflow 0.1318, weighted congestion 1.0899, target density 0.42
   clk     setup WNS     -3.8 ps  TNS      -58.4 ps  34 failing endpoints

Run 6 placed 52,373 cells at -3.4 ps, with a global placement overflow of
0.2006.

Grid against the rule deck
--------------------------

Before the tree was built, the placed database with the new grid was
streamed to a GDS of its own, and sign-off's DRC check alone ran on it
(``signoff run --only drc`` from a configuration that points at that
database and GDS; no signal wiring yet):

=============== ==================== =====================================
Draw            Windows              Result
=============== ==================== =====================================
default         99 of 494            pass; no marker of M6.W.2 or
                                     V7.M7.EN.1, which run 6's GDS had 82
                                     and 12 of on the same draw
``--seed 2``    99 of 494            pass
=============== ==================== =====================================

The M6 landings of the new vias are 288 nm tall and the V7 cuts sit 22 nm
inside the M7 straps' edges, read from the via definitions in the database.

Tree trials
-----------

The tree stage was first run as it stood on the main line, with the
leaf-driving buffers at their loads, and then four other ways on the same
placement. The figures are in the plan ("Clocks, scan and Vt"). Every trial
with the stronger last delay buffer left the latest port registers at 498 to
503 ps at SS and the port registers up to 96.4 ps from their mean, so the
run was built with run 6's stage and a second leaf split after balancing.

While the run was routed, the late registers were traced to the sense entry
gate, an ICGx1 that drove 14 loads at 419 ps of slew, one of them a lift
buffer fed from the gate's own net:

.. code-block:: text

       14   27.7  419.4  217.4  491.9 ^ u_sense.u_entry_data.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
       20   15.9   57.6   55.0  546.9 ^ clkbuf_lift_463/Y (BUFx4f_ASAP7_75t_SL)
                  57.8    1.6  548.5 ^ u_sense.u_entry_data.data_out[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A fifth trial that feeds no lift and moves no pin onto a net that a clock
gate drives left the port registers 28.0, 13.8 and 13.7 ps from their mean
at SS, TT and FF, the register spread at 70.6 ps and the register clock slew
at 50.5 ps at TT, on placement parasitics. That is the flow's tree stage
from run 9 on.

That trial was taken through global route and its repair as well, on 4
threads, and both global-routed databases were timed on global-route
parasitics at SS and FF in a session of their own:

=============================== ==================== ====================
Figure, global-route parasitics Run 8's tree         The new tree stage
=============================== ==================== ====================
Port registers from their mean  43.5 ps, 28.2 ps     27.5 ps, 26.9 ps
(SS, FF)
Register spread at SS           104.6 ps             88.9 ps
Worst register clock slew       115.8 ps, 73.3 ps    73.1 ps, 56.2 ps
(SS, FF)
Setup WNS at SS after repair    -65.6 ps, 26         -52.0 ps, 23
                                endpoints            endpoints
Hold WNS at FF after repair     +3.4 ps              +0.4 ps
Cells                           58,954               58,797
=============================== ==================== ====================

Both trees' slowest register clock edge is at the sense exit registers
(``u_sense.u_exit_data.data_out[218]``), on a net of 20 registers at the
end of a delay chain. TT was not timed in that session; sign-off's limit is
60 ps at TT, which lies between the two corners' figures of the new tree.

Tree
----

On placement parasitics, after balancing and the second split:

.. code-block:: text

   slow    clk       879 port registers, mean 368.2 ps, 340.5 to 408.6 ps, spread 68.1 ps, worst 40.5 ps from the mean
   typical clk       879 port registers, mean 277.3 ps, 256.7 to 306.4 ps, spread 49.7 ps, worst 29.1 ps from the mean
   fast    clk       879 port registers, mean 230.8 ps, 213.0 to 253.1 ps, spread 40.1 ps, worst 22.3 ps from the mean
   Worst clock slew at a register, typical corner: 76.5 ps at u_sense.u_exit_data.data_out[218]$_DFF_P_/CLK

The second split did not reach the sense exit registers' slow edge. Their
net is driven by the last BUFx2 of a delay chain and holds 20 registers over
10 x 28 um. This will miss sign-off's 60 ps at TT unless routing helps.

After repair at both corners:

.. code-block:: text

   slow setup WNS    -36.9 ps  TNS     -115.4 ps  6 failing endpoints
   slow hold  WNS      5.1 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.7 ps  TNS        0.0 ps  0 failing endpoints

With the HB delay cells free, the tree stage's hold repair inserted 534
hold cells for 3,258 failing endpoints, where run 6's inserted 7,427
buffers.

Global route
------------

No overflow, 781.0 mm of wire (run 6: 819.2 mm). After repair on
global-route parasitics, with 416 more hold cells:

.. code-block:: text

   Cells 58954, cell area 8789 um2, LVT 17170, RVT 35594, SLVT 6190 (10.5% SLVT, limit 25%)
   slow setup WNS    -65.6 ps  TNS     -457.8 ps  21 failing endpoints
   slow hold  WNS     11.6 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      3.4 ps  TNS        0.0 ps  0 failing endpoints

Setup is 42.8 ps worse than run 6's at this stage, with 4,500 fewer cells.

Detailed route
--------------

The router ran unbounded on 14 threads and left no violation after seven
iterations, in 2 h 55 min, with a peak of 31.1 GB:

.. code-block:: text

   Number of violations = 16439   (50.8 min)
   Number of violations = 1733    (67.7 min)
   Number of violations = 775     (32.6 min)
   Number of violations = 20
   Number of violations = 3
   Number of violations = 3
   Number of violations = 0

Run 6's router took 2 h 58 min on 12 threads, through 17,222, 1,876 and
1,019 violations.

ECO
---

On the routed database's extracted parasitics, and after the stage's Vt
swaps (16 for setup, 61 for hold):

.. code-block:: text

   Routed database, on extracted parasitics
   slow setup WNS    -37.7 ps  TNS     -168.9 ps  11 failing endpoints
   fast hold  WNS     -5.7 ps  TNS      -37.5 ps  22 failing endpoints
   After the Vt swaps
   slow setup WNS    -25.9 ps  TNS      -56.0 ps  4 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints

The four setup misses left all start at
``u_blue.u_lane.voltage_code.shift_3[0]`` and end at ``sum_4[31]`` to
``sum_4[35]`` of the blue voltage-code stage. Every cell on the worst path is
SLVT already, so no swap is left, and its capture clock arrives 77.5 ps
before its launch clock (351.3 against 273.8 ps of insertion at SS). The
same endpoint missed with the merged tree on run 5's placement (the plan,
"Clocks, scan and Vt"). The stage then went on to its rerouting path, with
162 new cells, 153 of them HB4xp67 from hold repair to its margin. Its
router was in its first iteration (436 violations at 30%, 28.3 GB) when the
machine's session ended, and it left no database.

Final database and sign-off
---------------------------

To see the new grid through sign-off, the ECO stage was run again on the
routed database with its database written after the Vt swaps whatever they
left (a copy of the stage's script with that one condition forced, run
outside make), and the final stage's recipe then ran on it. Both on 4
threads. The final report on extracted parasitics:

.. code-block:: text

   Cells 58954, cell area 8789 um2, LVT 17099, RVT 35652, SLVT 6203 (10.5% SLVT, limit 25%)
   slow setup WNS    -25.9 ps  TNS      -56.0 ps  4 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints
   slow    clk     10398 registers, insertion delay mean 312.9 ps, 275.9 to 375.7 ps, spread 99.7 ps
   slow    clk       879 port registers, mean 334.4 ps, 302.9 to 375.7 ps, spread 72.7 ps, worst 41.2 ps from the mean
   Worst clock slew at a register, slow corner: 101.6 ps at u_sense.u_exit_data.data_out[218]$_DFF_P_/CLK
   Worst clock slew at a tree cell, slow corner: 217.1 ps at clkbuf_leaf_121_clk_regs/A

The whole sign-off, ``signoff run signoff/dmu.toml -j 6`` from the run's
checkout, in 35 min:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2097 s
           fail pending/*: nothing fails under the pending row dmu:drc: remove the row
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.025944 ns (at least 0), u_blue.u_lane.voltage_code.shift_3[0]$_DFF_P_/QN
           to u_blue.u_lane.voltage_code.sum_4[33]$_DFF_P_/D; 4 of 22730 endpoints miss, by 0.056 ns in all
   OPEN  clocks       12 of 16 items passed
           fail port_skew/func/SS/clk: 0.06279 ns (at most 0.04209), u_sense.u_exit_data.data_out[218]$_DFF_P_/CLK
           at 0.3757, mean 0.3129; 101 of 879 port registers over
           fail slew/func/TT: 75.825 ps (at most 60), u_sense.u_exit_data.data_out[218]$_DFF_P_/CLK; 40 of 10489 pins over
           fail port_skew/func/TT/clk: 0.042756 ns (at most 0.04209), u_sense.u_exit_data.data_out[218]$_DFF_P_/CLK
           at 0.2814, mean 0.2387; 6 of 879 port registers over
   SIGNOFF FAIL dmu (not signed off): 25 passed; failed: drc; open: slack, clocks, record

DRC, LVS, routing, electrical, IR drop (1.97%) and every function check
pass. The DRC check found no marker in a judged rule on the routed GDS with
the M7 straps (``drc_violations`` 0), so the grid change closes the class
that run 6's stacked vias opened; its only failure is the pending row that
is now stale.

Two findings for the tree stage:

1. Sign-off measures the port registers from the mean clock arrival of all
   registers (312.9 ps at SS), the mean that the port budgets count from,
   and not from the port registers' own mean (334.4 ps). The tree stage
   balanced them to their own mean, so they were 62.8 ps from the right one
   at SS while within 41.2 ps of their own.
2. The worst slew at a tree cell input is 217.1 ps at SS, at
   ``clkbuf_leaf_121_clk_regs/A``. On the trial tree of the same placement,
   taken through global route, the worst was 230.0 ps at
   ``clkbuf_leaf_78_clk_regs/A``, on a net whose level-5 buffer stood at
   (80.9, 6.6) beside the green column and drove six leaf buffers up to
   148.8 um away. That tree had many more buffers at the columns' edges
   (x = 53.1, 80.9 and 177.2 um), where the legaliser takes a branch point
   that falls on a column. Sign-off counted 10,489 clock pins for its slew
   check, the number of registers, so it judged the registers below such a
   net and not the tree cell inputs.

The routed layout, M3 to M7:

.. image:: r08-routed.png
   :width: 600
