Run 4: registered read request, spread lanes and a buffered tree
================================================================

This run took the causes found in run 3's routed database into the design
and the flow (commits ``9ee8dd9`` and ``875366d``). Synthesis and the
floorplan ran on one thread, placement through global routing on 8.

Changes
-------

* RTL: each store registers the read request that the tracker decides, and
  the term select takes one stage in place of two, so the term still meets
  the current at edge ``n+5`` and the latency stays 48 cycles. Run 3's worst
  setup paths ran from the tracker's inputs to every store's bank enables
  across the die (-287.6 ps on global-route parasitics, -275.9 ps extracted).
  The bench, coverage and mutants pass on the new RTL (below).
* Placement density from 0.62 to 0.52 (``flow/place.mk``). Run 3's lanes were
  packed to 55-69% of a 21 x 20 um bin while the control strip and the
  corridor stayed nearly empty.
* Global-route adjustments of 0.5 on M2 and 0.35 on M3 in place of the
  platform's 0.25 (``flow/groute_prepare.tcl``). Run 3's router left 2,045
  of its 4,698 markers on M2 and 1,528 on M3.
* A tree buffer distance of 60 um (``flow/cts.mk``). In run 3 a level-5
  buffer drove a leaf buffer 117 um away.

Synthesis gave 48,827 cells by its own count (49,185 in run 3; sign-off counts 48,821) and 23,301.5 um2, so the fixed
outline starts at 53.9% utilization. The floorplan check allows 0.54 +-
0.005 and passes.

Placement and clock trees
-------------------------

.. image:: r04-place.png
   :width: 100%

.. code-block:: text

   Cells 50504, cell area 7764 um2, SRAM area 16758 um2, utilization 56.1%
   Vt: LVT 15694, RVT 29413, SLVT 5397 (10.7% SLVT, limit 25%)
   Global placement overflow 0.0999, weighted congestion 1.2192, target density 0.52
   clk     setup WNS     -0.1 ps  TNS       -0.1 ps  1 failing endpoints
   clk     hold  WNS     -5.2 ps  TNS      -10.9 ps  3 failing endpoints

The densest 21 x 20 um bin of standard cells fell from 69% to 59%. After the
trees and their repair at both corners, setup and hold are met at both
corners:

.. code-block:: text

   slow clk     10260 registers, insertion delay mean 398.2 ps, 331.2 to 448.4 ps, spread 117.2 ps, 41 crossing registers at 400.7 ps
   slow axi_clk    91 registers, insertion delay mean 396.7 ps, 394.0 to 399.8 ps, spread 5.8 ps, 89 crossing registers at 396.7 ps
   Worst clock slew at a register, slow corner: 58.6 ps at u_config.u_tables_green.g_recip[7].u_recip.data_out[23]$_DFF_P_/CLK
   After repair
   slow setup WNS      4.5 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS      5.1 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.3 ps  TNS        0.0 ps  0 failing endpoints

Global route
------------

No overflow. M2 carries 153,404 units of demand (190,480 in run 3) and M3
342,688 (383,145), while M4 and M5 carry more. On global-route parasitics,
with no repair on them:

=========================================== ================ ================
Figure                                      Run 3            Run 4
=========================================== ================ ================
Setup WNS at SS                             -287.6 ps        -150.5 ps
Setup TNS at SS                             -135,107 ps      -14,340 ps
Setup endpoints missed at SS                2,726            444
Hold WNS at SS                              -84.5 ps         -38.9 ps
Hold WNS at FF                              -154.8 ps        -90.2 ps
Hold endpoints missed at FF                 1,417            1,102
Cells, SLVT share                           62,088, 7.4%     58,986, 9.5%
=========================================== ================ ================

Detailed route
--------------

The router ran its two iterations on 14 threads in 39.7 and about 57 minutes
and peaked at 34 GB. It left 2,824 markers, against 4,698 in run 3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20248.
   [INFO DRT-0199]   Number of violations = 2824.
   [INFO DRT-0267] cpu time = 20:27:15, elapsed time = 01:39:07, memory = 30129.66 (MB), peak = 33845.41 (MB)

Of them, 1,275 lie on M2, 767 on M3 and 229 on M4. The picture shows M3 to M7
with the markers in red. They still line up along the three table strips,
the red one most, so the strips are the next routing change.

.. image:: r04-routed.png
   :width: 100%

Timing on extracted parasitics
------------------------------

No repair ran on global-route or extracted parasitics.

=========================================== ================ ================
Figure                                      Run 3            Run 4
=========================================== ================ ================
Setup WNS at SS                             -275.9 ps        -95.6 ps
Setup TNS at SS                             -41,755 ps       -4,999 ps
Setup endpoints missed at SS                688              186
Hold WNS at SS                              -59.5 ps         -32.9 ps
Hold WNS at FF                              -132.3 ps        -78.8 ps
Hold endpoints missed at FF                 1,149            766
Register tree spread at SS                  221.8 ps         158.5 ps
Worst register clock slew at SS             122.4 ps         99.9 ps
Router markers                              4,698            2,824
=========================================== ================ ================

The tracker's paths no longer lead. The worst setup path now starts at the
fill port's ``held_line`` register, compares it with the line numbers, and
decides the write that takes a macro over a read, which reaches every
store's bank address and enable registers across the die in the same cycle:

.. code-block:: text

   Startpoint: u_fill_port.held_line[8]$_DFFE_PP_
   Endpoint: u_red.u_store.bank1_address[7]$_DFF_P_
      16   33.0  148.8   61.7 1122.7 ^ place7405/Y (BUFx3_ASAP7_75t_L)
       1   16.1  133.3  133.3 1256.0 ^ _80833_/Y (OA21x2_ASAP7_75t_R)
                 136.6   12.1 1268.1 ^ u_red.u_store.bank1_address[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   u_red.u_store.bank1_address[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1172.53 1268.12  -95.58 (VIOLATED)

This path calls for the same change as the read request: register the
write request in each store, with the write data kept valid a cycle longer.

Sign-off
--------

``make final`` and then ``signoff run signoff/dmu.toml -j 12`` ran on the
final database, with the project's own checks beside it. Sign-off ran every
check to its end in 20 minutes and gave SIGNOFF OPEN: 22 checks pass, and
routing, drc, lvs, slack, clocks, electrical and record stay open with their
rows in ``signoff/pending``.

=========== ====================================== ================================
Check       Run 3                                  Run 4
=========== ====================================== ================================
routing     3,828 violations, 514 shorts           2,197 violations, 228 shorts
drc         15 rules                               14 rules
lvs         191 shorts                             100 shorts
slack       setup -275.9 ps SS, hold -132.3 ps FF  setup -95.6 ps SS, hold -79.1 ps FF
clocks      port skew 140.3 ps SS, slew 115.9 ps   port skew 89.5 ps SS, slew 95.6 ps
electrical  328 pins over 320 ps at SS             80 pins over 320 ps at SS
IR drop     1.44% VDD, 1.26% VSS                   1.13% VDD, 1.23% VSS
Power (TT)  79.58 mW                               78.30 mW, 50.0 of it the SRAM model
=========== ====================================== ================================

The own checks passed on the final database: the floorplan and scan check,
the Vt mix and outline check (SLVT 9.51% of 58,986 cells, aspect 1.4000), the
four-state reset simulation (12 of 12 control outputs known) and the scan
shift simulation of the final netlist (17 of 17 chains). The TT leakage is
90.7 uW in the cells and 773.4 uW estimated for the SRAMs.

Next changes
------------

* Register the write request in each store (worst setup path above).
* Widen the table strips or split them along the lane, since the markers and
  the longest gated clock nets sit in them.
* Buffer each scan input after the chains are stitched, and give scan_en a
  buffer tree to the table registers.
* Repair hold, and what setup remains, by ECO on the routed database.
