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

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17222.
   [INFO DRT-0267] cpu time = 07:39:05, elapsed time = 00:42:15, memory = 23831.74 (MB), peak = 26823.59 (MB)

The first iteration left 17,222 violations in 42 minutes, against 16,653 in
33.6 minutes in run 5. Lower cell density in the strips did not lower the
count.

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
