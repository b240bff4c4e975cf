Run 5: wider lanes, registered write request and repair at global route
======================================================================

This run took run 4's findings into the RTL and the flow. It started from
synthesis on commit ``633c6ab``. Placement ran on commit ``15296b6``, and the
trees, global routing and detailed routing on commit ``8c1e979``.
Placement, the trees and global routing ran on 8 threads.

Changes
-------

* RTL: each store registers the write request beside the read request, and
  keep attributes hold one copy of each store's request and index registers.
  Run 4's netlist had one ``request_address`` register, in ``u_green``, that
  drove all three stores across the die, because flat synthesis merges equal
  registers. Synthesis now keeps ``request_address`` in every store.
* Floorplan: the lane regions are 33.1 um wide (27.1 before), the control
  strip 0.45 of a lane and the output strip 0.15. The table strips are
  sized at 25% utilization, detailed placement keeps one site free on each
  side of every cell, and the target density is 0.42 (0.52 before).
* Power grid: M5 and M6 straps at a 10.8 um pitch (5.4 before), since run 4
  dropped 1.13% and 1.23% against 3%.
* Scan: each scan input gets its own buffer after the chains are stitched.
* Clock tree: SLVT buffers.
* Repair of design rules, setup and hold on global-route parasitics at both
  corners, and a slew target of 260 ps in the flow.
* Detailed routing runs to its own end.

Synthesis gave 48,755 cells by its own count and 23,319.4 um2.

Trials before the run
---------------------

Three floorplan trials ran on run 4's netlist before this run placed.

Fencing each color's whole lane, tables and lane logic together, was tried
first, so that each table would sit beside the stage that reads it. In the
27.1 um lanes the fences held 45.8% of their area in cells, about 54% of the
area left beside the SRAM halos, and the global placer stopped with
GPL-0307 (divergence). In 33.1 um lanes, at 37.5%, it stopped twice with
GPL-0305 on the cells outside the fences, once with routability-driven
placement and once without. Whole-lane fences were then dropped.

With the table strips at 25% and the target density at 0.52, the placer
still packed the tables to about 0.52 in the middle half of each strip. On
that placement, global routing with repair at both corners ended at -0.9 ps
of setup at SS and +3.5 ps of hold at FF, without overflow, in 16 minutes.

The static drop of the 10.8 um grid was estimated with OpenROAD's
``analyze_power_grid`` and its default activity, on the placed design with
ideal sources at the M9 pins. It read 5.71% on VDD and 4.82% on VSS for run
4's placement, and 12.81% and 10.93% with the new grid. The ratio of about
2.2 on run 4's sign-off drop predicts about 2.5% on VDD and 2.7% on VSS.
Sign-off's own figure for this run is not measured yet.

Placement
---------

.. image:: r05-place.png
   :width: 100%

.. code-block:: text

   Cells 52331, cell area 7939 um2, SRAM area 16758 um2, utilization 56.5%
   Vt: LVT 17116, RVT 31920, SLVT 3295 (6.3% SLVT, limit 25%)
   Global placement overflow 0.2006, weighted congestion 1.0870, target density 0.42
   clk     setup WNS     -4.5 ps  TNS      -87.6 ps  45 failing endpoints
   clk     hold  WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints

The tables now take about two thirds of their strips' height. Red lane logic
still spreads into the control strip and green lane logic into the corridor.

Clock trees
-----------

With SLVT buffers the mean insertion delay at SS fell from 398.2 to 352.6 ps
and the spread from 117.2 to 104.3 ps:

.. code-block:: text

   slow clk     10398 registers, insertion delay mean 352.6 ps, 298.6 to 402.9 ps, spread 104.3 ps, 41 crossing registers at 352.8 ps
   fast clk     10398 registers, insertion delay mean 238.6 ps, 201.6 to 293.2 ps, spread 91.6 ps, 41 crossing registers at 239.7 ps
   Worst clock slew at a register, slow corner: 74.4 ps at u_sense.u_exit_data.data_out[27]$_DFF_P_/CLK
   After repair
   slow setup WNS    -29.9 ps  TNS     -136.0 ps  7 failing endpoints
   slow hold  WNS     14.3 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.5 ps  TNS        0.0 ps  0 failing endpoints

A first tree with leaf clusters within 20 um had one level-5 buffer in the
corridor drive 13 registers on both sides of the blue column, from x = 173
to 227 um, at 150.2 ps of clock slew at SS. The clusters went back to 40 um
and the tree was built again. Before repair, the worst setup paths ended at
the enables of the knot tables' clock gates (-167.2 ps), which repair
brought within 30 ps.

The tree is not yet built to a written plan, and the port-register skew has
not been measured on this tree before routing. The routed tree:

.. image:: r05-clock-tree.png
   :width: 100%

Global route
------------

No overflow. Global routing and its repair at both corners took 24 minutes.

============ ============= ============= =============
Layer        Run 4 usage   Run 5 usage   Run 5 demand
============ ============= ============= =============
M2           30.66%        32.53%        162,902
M3           41.05%        40.83%        346,647
M4           17.00%        18.19%        142,016
M5           26.82%        23.09%        220,442
M6           23.60%        22.68%        178,246
M7            5.93%         2.83%         23,847
============ ============= ============= =============

=========================================== ================ ================
Figure on global-route parasitics           Run 4, no repair Run 5, repaired
=========================================== ================ ================
Setup WNS at SS                             -150.5 ps        -58.9 ps
Setup endpoints missed at SS                444              29
Hold WNS at SS                              -38.9 ps         +10.9 ps
Hold WNS at FF                              -90.2 ps         -8.6 ps
Hold endpoints missed at FF                 1,102            6
Cells, SLVT share                           58,986, 9.5%     62,462, 8.8%
=========================================== ================ ================

The worst setup endpoints after repair are in the blue lane's voltage-to-code
adders (``u_blue.u_lane.voltage_code.sum_4``), at -47.9 ps when repair gave
up on them.

Detailed route
--------------

The flow now lets the router run to its own end. That run was started on 14
threads and stopped in its first iteration, because it could not end in
this session, and the routed database was made by a second run bounded at
two iterations on the command line (``DETAILED_ROUTE_END_ITERATION=1``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16653.
   [INFO DRT-0199]   Number of violations = 2300.
   [INFO DRT-0267] cpu time = 14:59:55, elapsed time = 01:24:04, memory = 29323.16 (MB), peak = 33501.46 (MB)

=========================================== ================ ================
Figure                                      Run 4            Run 5
=========================================== ================ ================
Violations after the first iteration        20,248           16,653
First iteration, elapsed on 14 threads      39.7 min         33.6 min
Markers after the second iteration          2,824            2,300
Markers in the table strips                 1,363            1,412
Markers elsewhere                           1,461            888
Both iterations, elapsed                    99.1 min         84.1 min
=========================================== ================ ================

Outside the table strips the markers fell by 39%. In the strips they did
not fall: 1,412 of the 2,300 lie within 1 um of the three strips, at
mid-height, where the placer packed the table registers to the target
density. M2 end-of-line keep-outs (630) and M3 spacing (256) still lead.
The markers on M6 over the SRAMs fell from 132 to 49. The tables are the
next routing change: their registers need room of their own, for example
padding for the table cells alone during placement, since neither a larger
fence nor a lower target density thinned them.

.. image:: r05-routed.png
   :width: 100%

Timing on extracted parasitics
------------------------------

The final stage ran on the routed database without the ECO stage, which was
added to the flow during this run and has not yet completed a detailed
route (see below).

=========================================== ================ ================
Figure                                      Run 4            Run 5
=========================================== ================ ================
Setup WNS at SS                             -95.6 ps         -37.5 ps
Setup TNS at SS                             -4,999 ps        -168.8 ps
Setup endpoints missed at SS                186              10
Hold WNS at SS                              -32.9 ps         -15.2 ps
Hold WNS at FF                              -78.8 ps         -12.4 ps
Hold endpoints missed at FF                 766              9
Register tree spread at SS                  158.5 ps         105.6 ps
Worst register clock slew at SS             99.9 ps          57.8 ps
=========================================== ================ ================

The worst setup path now lies inside the blue lane, from the pixel delay line
into the gamma stage's low product. Two hold buffers that repair put on the
global-route parasitics sit ahead of a fan-out of four, so they delay the
setup path as well (0.12 ns of the path):

.. code-block:: text

   Startpoint: u_blue.u_lane.pixel_delay.stage[1].data[1]$_DFF_P_
   Endpoint: u_blue.u_lane.gamma.product_low_3[18]$_DFF_P_
        1    0.7365    0.0122    0.0323    0.4487 ^ hold23052/Y (BUFx2_ASAP7_75t_R)
        4   11.3701    0.0540    0.0341    0.4828 ^ place14719/Y (BUFx3_ASAP7_75t_L)
        1   15.2701    0.1243    0.0896    0.5724 ^ hold23053/Y (BUFx2_ASAP7_75t_R)
                                          -0.0375   slack (VIOLATED)

The worst hold path runs from the port ``scan_in[16]`` through its new input
buffer to a scan input of the AXI slave, 15.2 ps short at SS. Repair on
global-route parasitics had left six hold endpoints at FF, at -8.6 ps, and
no repair has run on the routed database.

Sign-off
--------

``make final`` and then ``signoff run signoff/dmu.toml -j 12`` ran on the
final database, with the project's own checks beside it. Sign-off ran every
check to its end in 21 minutes and gave SIGNOFF OPEN: 22 checks pass, and
routing, drc, lvs, slack, clocks, electrical and record stay open.

=========== ====================================== ================================
Check       Run 4                                  Run 5
=========== ====================================== ================================
routing     2,197 violations, 228 shorts           1,755 violations, 195 shorts
drc         14 rules                               8 rules
lvs         100 shorts                             100 shorts
slack       setup -95.6 ps SS, hold -79.1 ps FF    setup -37.5 ps SS, hold -15.2 ps SS
clocks      port skew 89.5 ps SS, slew 95.6 ps     port skew 54.3 ps SS, 11 of 877 over; slew passes
electrical  80 pins over 320 ps at SS              15 pins over at SS (worst 326.7 ps); every port buffered
IR drop     1.13% VDD, 1.23% VSS                   2.31% VDD, 1.54% VSS
Power (TT)  78.30 mW                               81.09 mW
=========== ====================================== ================================

The drop rose as the doubled strap pitch predicted and stays within 3%. The
15 pins over the slew limit are ``scan_en`` loads at the blue store's word
register gate and its neighbours. The LVS shorts are the router's. The own
checks passed on the final database: the floorplan and scan check, the Vt
mix and outline check (SLVT 8.83% of 62,462 cells, aspect 1.4000), the
four-state reset simulation (12 of 12) and the scan shift simulation of the
final netlist (17 of 17 chains). The TT leakage is 142.95 uW in the cells
(104.5 uW of it SLVT, the clock tree among them) and 773.4 uW estimated for
the SRAMs.

The ECO stage
-------------

The stage (``make eco``) extracts the routed database, repairs setup and
hold at both corners, legalizes only new and resized cells and routes again
incrementally. It ran on a copy of run 4's routed database on 4 threads.
Repair took setup at SS from -95.6 to -9.0 ps and hold at FF from -78.8 to
-34.9 ps (30 endpoints) on parasitics that were extracted for the untouched
nets and estimated for the 5,716 changed ones. Its detailed route was
stopped at 13 GB in the first iteration, because the router assigns tracks
over the whole design again and needs about as much memory and time as the
route stage. No ECO result has been through the final stage yet, and the
stage's later steps (the retry after DRT-1231, fillers, extraction and the
report after the ECO, and the install for the final stage) have not run.
Hold repair reported 143 inserted buffers (RSZ-0032) while the database
gained 2,769, which is not explained yet.

The planned tree on run 5's placement
-------------------------------------

After run 5 the tree stage was run again, on commit ``ee788ac`` with the
tree built to the plan's clocking section, from run 5's placed database on 8
threads (13 minutes). Nothing was routed. On placement parasitics:

=========================================== ================ ================
Figure, after the tree                      Run 5's tree     Planned tree
=========================================== ================ ================
Register spread at SS                       104.3 ps         66.6 ps
Port registers, worst from their mean       not measured     33.6 ps SS, 25.9 ps TT, 26.5 ps FF
Worst register clock slew                   74.4 ps at SS    143.9 ps at SS, 143.2 ps at TT
Setup WNS at SS after repair                -29.9 ps         +1.9 ps
Hold WNS at FF after repair                 +1.5 ps          +0.4 ps
=========================================== ================ ================

The port registers come within the sign-off limit of 42.1 ps but not within
the plan's 30 ps at SS. One leaf misses the slew target: with leaf clusters
of 20 um the same level-5 buffer as in run 5's first tree drives 13
registers across the blue column, and the leaf split found it ("Split 0 of
1 leaf nets with a clock slew over 40 ps at typical") but did not split it.
That step needs a fix before the planned tree goes into a routed run. A
trial that let the step move only the register pins of such a net, beside
its buffers and gates, still split nothing, so the cause lies elsewhere in
the step, and the trial was not kept.

Next changes
------------

* Give the table registers room of their own in placement, since the
  markers that remain sit where they are packed.
* Repair the last hold misses on the routed database, where the short
  paths from the new scan input buffers are timed on their real wires.
* Keep hold repair off shared nets that carry setup-critical paths, or let
  the ECO stage recover them.
* Build the tree to its written plan, with the port registers balanced
  after it, and run the ECO stage on a routed database to its end.
