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
not been measured on this tree.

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
