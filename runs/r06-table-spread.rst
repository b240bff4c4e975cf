Run 6: table groups spread over their strips, and the planned tree
===================================================================

This run tried the first of run 5's next changes for routing: give the table
registers room of their own. It started from run 5's synthesized netlist and
floorplan, which no change since then touches, and placed, built the trees
and routed on commit ``dc02873`` on 7 threads (detailed routing on 12).

Cause
-----

On run 5's final database the three table strips held 60 to 90% of cells in
2 x 10 um bins where most markers lay, against 40 to 55% in the lanes. In the
red strip between y = 30 and 140 um, 990 table registers (356 um2) shared the
rows with 1,716 synthesized gates, 515 hold buffers, 254 repair buffers and
217 clock cells. 390 of those hold buffers drive scan inputs of table
registers, and the markers there name repair nets (``netN``) 1,355 times and
clock nets 306 times.

Two causes were found:

* The global placer packs a fenced group to the target density whatever the
  fence's size. Each table group took the middle two thirds of its strip.
* Across the design, 3,447 of run 5's 8,458 hold buffers stood on the 3,497
  scan hops between flops of different clock gates, against 989 on the 6,971
  hops within one gate or the root. Each table word has a gate of its own,
  and the chains are stitched by place across them.

Trials before the run
---------------------

Stitching each clock gate's flops as one group, in the band of the group's
center, cut the clock-net changes along the chains from 3,497 to 153. But
each table word's flops span the whole strip, so the chains grew from 25.9 mm
to 125.5 mm (92 mm of it between table flops), and global route demand rose
29% (wire 906 mm against 728 mm). The run was stopped in global routing and
the chains are stitched by place again.

Placement padding for the table groups alone (``set_placement_padding
-instances``, 4 sites each side) left the groups at the same height in global
placement, y = 33 to 142 um, so the global placer does not read it.

Change
------

After global placement, each table group is scaled in height, in its placed
order, over its strip's full height (``dmu_spread_tables`` in
``flow/fences.tcl``):

.. code-block:: text

   Spread red   table group: 1697 cells from y 32.3 to 142.2 um onto 3.8 to 177.9 um
   Spread green table group: 1697 cells from y 32.2 to 142.3 um onto 3.8 to 177.9 um
   Spread blue  table group: 1697 cells from y 32.4 to 141.9 um onto 3.8 to 177.9 um

Placement
---------

.. image:: r06-place.png
   :width: 100%

.. code-block:: text

   Cells 52373, cell area 7944 um2, SRAM area 16758 um2, utilization 56.5%
   clk     setup WNS     -3.4 ps  TNS      -52.3 ps  43 failing endpoints

================================================ =========== ===========
Table strip after placement                      Run 5       Run 6
================================================ =========== ===========
Cells in the red strip, share of its area        33.1%       33.3%
Densest 10 um row of the red strip               51.6%       37.9%
Densest 10 um row of the green strip             51.0%       38.0%
Densest 10 um row of the blue strip              49.7%       37.5%
================================================ =========== ===========

Clock trees
-----------

The tree was built to the plan's clocking section as it stood at
``dc02873``, before the leaf-side placement of level-5 buffers was merged.
The split step split all 51 leaf nets over 40 ps at TT.

.. code-block:: text

   After balancing
   slow    clk     10398 registers, insertion delay mean 335.7 ps, 303.7 to 389.2 ps, spread 85.5 ps
   slow    clk       877 port registers, mean 348.4 ps, 329.9 to 389.2 ps, spread 59.3 ps, worst 40.8 ps from the mean
   typical clk       877 port registers, mean 263.0 ps, 249.8 to 290.1 ps, spread 40.3 ps, worst 27.1 ps from the mean
   fast    clk       877 port registers, mean 219.6 ps, 205.9 to 242.7 ps, spread 36.8 ps, worst 23.1 ps from the mean
   Worst clock slew at a register, typical corner: 53.3 ps at u_sense.u_exit_data.data_out[72]$_DFF_P_/CLK
   After repair
   slow setup WNS    -24.3 ps  TNS      -34.1 ps  2 failing endpoints
   fast hold  WNS      1.8 ps  TNS        0.0 ps  0 failing endpoints

Hold repair after the tree inserted 3,644 buffers (run 5: 6,977), and 1,515
more on global-route parasitics (run 5: 1,146).

Global route
------------

No overflow, with repair at both corners in 22 minutes:

============ ============= =============
Layer        Run 5 demand  Run 6 demand
============ ============= =============
M2           162,902       170,418
M3           346,647       413,685
M4           142,016       148,858
M5           220,442       287,247
M6           178,246       181,760
M7           23,847        34,732
Wire         728 mm        819 mm
============ ============= =============

.. code-block:: text

   Cells 63454, cell area 8995 um2, LVT 17307, RVT 40353, SLVT 5794 (9.1% SLVT, limit 25%)
   slow setup WNS    -22.8 ps  TNS      -65.7 ps  7 failing endpoints
   fast hold  WNS      1.0 ps  TNS        0.0 ps  0 failing endpoints

The spread table nets add 91 mm of wire, mostly on the vertical layers M3
and M5 over the strips.

Detailed route
--------------

The router ran to its own end on 12 threads, with no bound, and left no
violation after its seventh iteration, in 2 hours 58 minutes at a peak of
29.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17222.
   [INFO DRT-0199]   Number of violations = 1876.
   [INFO DRT-0199]   Number of violations = 1019.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 29:39:06, elapsed time = 02:57:38, memory = 26448.74 (MB), peak = 29872.89 (MB)

=========================================== ================ ================
Figure                                      Run 5            Run 6
=========================================== ================ ================
Violations after the first iteration        16,653           17,222
First iteration, elapsed                    33.6 min (14 th) 42.2 min (12 th)
Violations after the second iteration       2,300            1,876
Violations after the third iteration        not run          1,019
Violations at the router's end              not run          0, after 7
Whole detailed route, elapsed               84.1 min, bound  177.6 min
=========================================== ================ ================

Lower cell density in the strips did not lower the first iteration's count.
Where its violations lay was not recorded, so whether the longer table wires
on M3 and M5 offset the lower density is not known. The later iterations
converged where run 5's had not: the fourth left 39 violations.

.. image:: r06-routed.png
   :width: 100%

Timing on extracted parasitics
------------------------------

The final stage ran on the routed database without the ECO stage, which
would have taken a second detailed route's time (``make final -o
build/flow/stamps/eco``). Its layout picture step then stopped, because it
reads the ECO stage's marker report, and it was run by hand on the route
stage's report, which is empty.

.. code-block:: text

   slow setup WNS     -9.5 ps  TNS       -9.5 ps  1 failing endpoints
   fast hold  WNS     -8.3 ps  TNS      -37.5 ps  19 failing endpoints
   slow    clk       877 port registers, mean 316.4 ps, 295.0 to 354.4 ps, spread 59.5 ps, worst 38.1 ps from the mean
   fast    clk       877 port registers, mean 199.6 ps, 185.9 to 250.2 ps, spread 64.3 ps, worst 50.5 ps from the mean

.. image:: r06-clock-tree.png
   :width: 100%

Sign-off
--------

``signoff run signoff/dmu.toml -j 12`` ran on the final database with the
pending list as it stood at ``dc02873``, with the project's own checks beside
it. Routing, LVS and electrical now pass: sign-off failed them only because
their pending rows had nothing left to excuse, and the rows are removed.

=========== ====================================== ================================
Check       Run 5                                  Run 6
=========== ====================================== ================================
routing     1,755 violations, 195 shorts           passes
lvs         100 shorts                             passes
electrical  15 pins over 320 ps at SS              passes
slack       setup -37.5 ps SS, hold -15.2 ps SS    setup -9.5 ps SS (1 endpoint), hold -8.3 ps FF (19)
clocks      port skew 54.3 ps SS, slew passes      port skew 46.5 / 49.1 / 52.4 ps at SS / TT / FF, slew 62.7 ps at TT (4 pins)
drc         8 rules                                2 rules: M6.W.2 (82), V7.M7.EN.1 (12)
IR drop     2.31% VDD, 1.54% VSS                   2.77% VDD, 1.95% VSS
Power (TT)  81.09 mW                               81.9 mW
=========== ====================================== ================================

.. code-block:: text

   SIGNOFF FAIL dmu (not signed off): 22 passed; failed: routing, lvs, electrical; open: drc, slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, LVS and electrical failed there only on the rule that a pending row
must excuse something ("nothing fails under the pending row"). The DRC
markers of both rules repeat on the power grid's strap pitches, 10.8 um in x
and 21.6 um in y for M6.W.2, 21.6 um in x for V7.M7.EN.1, so they most
likely come from the grid's via stacks between M5 and M8. That is not traced
yet.

The worst setup path runs inside the red divider, from stage 8 to stage 9 of
its carry chain. The worst hold path runs from the reset control's
``reset_stage[2]`` to a scan input of the red store's word register. The
port registers over the limit are led by the fill port's ``held_line[3]``,
as in run 5. The tree was built before the leaf-driving buffers were placed
at their loads, which on run 5's placement held the port registers within
26.7 ps of their mean. The own checks passed on the final database: the
floorplan and scan check, the Vt mix and outline check (SLVT 9.13% of 63,454
cells, aspect 1.4000), the scan shift simulation of the final netlist and
the four-state reset simulation. The TT leakage is 149.33 uW in the cells
and 773.4 uW estimated for the SRAMs.

The ECO stage on the routed database
------------------------------------

After sign-off the ECO stage ran on run 6's routed database on commit
``a2c2fc0``, 12 threads. Its repair took setup at SS from -9.5 to +7.1 ps and
hold at FF from -8.3 to +2.8 ps before routing, with 215 cells added, 191 of
them ``HB4xp67``, and 435 nets changed:

.. code-block:: text

   Repair: 215 cells added, 1 resized, 0 removed, after 3.4 min
   After repair, before routing
   slow setup WNS      7.1 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.8 ps  TNS        0.0 ps  0 failing endpoints
   Nets changed: 435, of which 220 still had wiring, now dropped

Its detailed route then found 811,952 violations in its first iteration and
was stopped after 20 minutes. The stage had extracted the routed database in
its own session before the repair, and extraction rewrites the routed wires
in the database: a separate test on the same routed database counted 6.35
million entries of wire data before ``extract_parasitics`` and 2.89 million
after. The stock final report writes its database before it extracts, for
this reason. The stage now extracts in a session of its own and writes its
database before its closing report's extraction.

The fixed stage ran again on commit ``2e5df6c``. Its repair, now with
parasitics extracted apart, gave the same figures before routing (setup
+7.1 ps at SS, hold +2.8 ps at FF, 665 nets changed). Its router's first
iteration swept the whole design again and left 1,788 violations in 56
minutes (peak 31.4 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1788.
   [INFO DRT-0267] cpu time = 10:12:30, elapsed time = 00:56:22, memory = 28412.03 (MB), peak = 31375.29 (MB)

Its later iterations did not end within the session, so no ECO database
exists yet. The first iteration's count is about a tenth of the route
stage's, but its time is the route stage's, because the router rechecks
every region, not only the changed nets'.

The Vt-recovery ECO on run 6's database
---------------------------------------

``make vt_eco`` ran on run 6's final database (commit ``a2c2fc0``). It swapped
8,534 cells (6,011 LVT to RVT, 809 SLVT to LVT, 1,714 SLVT to RVT) in 35.1
minutes, and then stopped with an error at its own end check, because the one
failing setup endpoint had become 0.28 ps worse:

.. code-block:: text

     worse slow setup miss at u_red.u_lane.divider.stage[9].carry.remainder[8]$_DFF_P_/D: -9.81 ps, was -9.53 ps
   Regressions against the final database: 1
   Error: vt_eco.tcl, 466 the Vt ECO made 1 timing or electrical checks worse

Each swap is checked on the paths through the cell and at its drivers, so a
swap that changes the load on a side branch of an already failing path can
pass its own check. The stage refused the database, as it should. The
database it wrote before the check gives the leakage a stage that passes
could reach: 122.14 uW in the cells at TT, against 149.33 uW before, with RVT
at 75.8% and SLVT at 5.2% of 63,454 cells. The stage needs to recheck the
failing endpoints after each swap.

Trial: delay cells for hold repair
----------------------------------

The tree stage was run again on run 6's placed database, on 3 threads, with
the delay cells ``HB1xp67`` to ``HB4xp67`` freed for the tree and later
stages. The platform's ``*xp*`` pattern bars them with the other fractional
cells. Nothing else changed.

============================================ ============ ============
After the tree and its repair                Run 6        Trial
============================================ ============ ============
Hold cells (``hold*`` instances)             7,427        3,362
Their area                                   541 um2      339 um2
Setup WNS at SS                              -24.3 ps     -24.3 ps
Hold WNS at FF                               +1.8 ps      +4.1 ps
============================================ ============ ============

3,231 of the trial's hold cells are ``HB4xp67``. The flow now frees these
cells from the tree on (``DONT_USE_ROUTE`` in the Makefile). No routed run
has used them yet, so their pin access is untried.
