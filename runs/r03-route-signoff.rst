Run 3: detailed route, GDS and the first whole sign-off run
===========================================================

This run took run 3's global-routed database (commit ``9d6c644``) through
detailed routing, fill, the final database and GDS, and then ran the whole
sign-off in both modes, at commit ``5d5b218``. Detailed routing was bounded at
two iterations (``flow/droute.mk``), so the result is dirty by design.
``make signoff`` ran it on 6 threads, with detailed routing on 14.

Detailed route
--------------

The router's two iterations took 37 and 53 minutes on 14 threads and peaked
at 33 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25181.
   [INFO DRT-0199]   Number of violations = 4698.
   [INFO DRT-0267] cpu time = 18:00:26, elapsed time = 01:30:52, memory = 28899.34 (MB), peak = 33357.25 (MB)

Of the 4,698 markers, 2,045 lie on M2, 1,528 on M3 and 527 on M4. The
picture shows M3 to M7 with each marker widened to 1 um in red
(``runs/r03-routed.png``). The markers line up along three vertical lines at
x = 86, 146 and 232 um, which are the table strips at the east side of each
color's lane (run 3 record, "Fences"), and the red lane holds the most of
them. Each strip is 5.7 um wide and 175 um tall and holds about 1,700 table
registers, whose 900-odd outputs leave it westward into the lane. Every table
gate also clocks registers along the whole strip height, which is where the
worst register clock slew lies (below).

.. image:: r03-routed.png
   :width: 100%

Timing on extracted parasitics
------------------------------

The final report (``flow/report_final.tcl``) and sign-off agree on setup and
hold. No repair ran on global-route or extracted parasitics.

=========================================== ================ ==================
Figure                                      Global route     Routed, extracted
=========================================== ================ ==================
Setup WNS at SS                             -287.6 ps        -275.9 ps
Setup TNS at SS                             -135,107 ps      -41,755 ps
Setup endpoints missed at SS                2,726            688
Hold WNS at SS                              -84.5 ps         -59.5 ps
Hold WNS at FF                              -154.8 ps        -132.3 ps
Hold endpoints missed at FF                 1,417            1,149
Register tree spread at SS                  125.7 ps [1]_    221.8 ps
Worst register clock slew at SS             59.1 ps [1]_     122.4 ps
Cells, SLVT share                           62,088, 7.4%     62,088, 7.4%
=========================================== ================ ==================

.. [1] After the tree stage, on the tree builder's wire estimate.

The worst setup path still runs from the tracker's inputs (here
``u_fill_port.bank0_line[11]``) to ``u_blue.u_store.bank1_enable``. The worst
hold paths run from ``u_tracker.column_next_starts_word`` to the green store's
bank enables. The register tree lost its balance in routing: a level-5 BUFx8
in the green lane (x = 130.6 um) drives a leaf buffer at x = 13.5 um, whose
input slews 0.49 ns at TT. The tree builder had been given no buffer
distance, so it left such edges whole.

Sign-off
--------

``signoff run signoff/dmu.toml -j 6`` ran every check to its end in 36
minutes and gave SIGNOFF FAIL. The 16 checks listed as failed (gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, antenna, power, ir,
corners, parasitics, sdc, constrained, exceptions) failed only because their
pending rows had nothing left to excuse, so those rows were removed. Seven
passed outright. These stay open, each with its row in ``signoff/pending``:

=========== ======================================================================
Check       Result
=========== ======================================================================
routing     3,828 router violations, 514 shorts
drc         markers in 15 rules that stock blocks pass, on 99 of 494 windows
lvs         191 shorts, VDD to VSS among them
slack       setup -275.9 ps at SS, hold -132.3 ps at FF
clocks      port-register skew 140.3 ps at SS (at most 42.1), clock slew 115.9 ps at TT
electrical  328 pins over 320 ps of slew at SS, scan_in[4] and scan_in[6] unbuffered
record      no runs/signoff.csv row
=========== ======================================================================

The passing figures include power, 79.58 mW on the workload at TT (50.0 mW
of it in the SRAM model), and static IR drop, 1.44% on VDD and 1.26% on VSS
with ideal supplies at the M9 pins.

The project's own checks ran on the final database in the same target: the
floorplan and scan check, the Vt mix and outline check (SLVT 7.40%, aspect
1.4000), the TT leakage (85.1 uW in the cells, 773.4 uW estimated for the
SRAMs), the four-state reset simulation (12 of 12 control outputs known) and
the scan shift simulation of the final netlist (17 of 17 chains) passed.

Changes for run 4
-----------------

* RTL: the stores register the read request, and the term select takes one
  stage, so the term keeps its edge (DMU specification, "Reading the
  terms").
* Placement density from 0.62 to 0.52, global-route adjustments of 0.5 on M2
  and 0.35 on M3, and a tree buffer distance of 60 um.

The table strips are not changed in run 4, which was already placed when the
marker picture was drawn.
