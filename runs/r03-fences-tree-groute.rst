Run 3: table fences, die outline and a tree without post-tree buffering
=======================================================================

This run took the two causes found in run 2 into the flow: table registers
scattered away from their lanes, and clock-net buffering after the tree. It
also fixed the die outline. It ran from the floorplan through global routing
on 8 threads.

Die outline
-----------

The Vt mix and outline check (``scripts/check_layout.tcl``) measured the die
of runs 1 and 2 at 251.73 x 182.12 um, an aspect of 1.3822. The flow had set
the core to 1.4 and added unequal margins around it. The floorplan now gives
the die and core areas directly (``flow/floorplan.mk``), and the floorplan
check judges the die:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 253.260 180.900 ) um
   [INFO IFP-0101] Core BBox: (  2.160  3.240 ) ( 251.100 178.740 ) um
   [INFO IFP-0104] Effective utilization:                0.540
   PASS  aspect                 die 253.26 x 180.90 um, width/height 1.4000 (1.4)

Fences
------

The first trial fenced each color's lane, store and tables, with every gate
whose fan-out ends only at that color's registers, into its lane strip
(14,447 to 14,521 cells a color, 47% of the strip). Global placement with
routability mode ran eight inflate-and-revert rounds and then stopped:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Without routability mode it finished, but placement repair started from
-1885.8 ps at 1,537 endpoints. The shared control logic (fill port, tracker,
configuration, AXI slave) could only sit in the control strip, the sense
corridor and the output strip, and was split between them: the fill port's
registers lay between x = 6 and x = 243 um (10th to 90th percentile).

The second trial, which this run keeps (``flow/fences.tcl``), fences only
each color's table registers and the gates whose fan-out ends only at them,
1,703 cells and 454 um2 a color, into a full-height strip 5.7 um wide at the
east side of the color's lane, at 45% utilization. The fences hold for global
placement only and are removed before repair, so that later buffers are free.
Routability mode stays on as in run 1.

.. code-block:: text

   Die  253.26 x 180.90 um
   Core 248.94 x 175.50 um at (2.16, 3.24)
   Cells 51440, cell area 7887 um2, SRAM area 16758 um2, utilization 56.4%
   Vt: LVT 15972, RVT 31953, SLVT 3515 (6.8% SLVT, limit 25%)
   Global placement overflow 0.0994, weighted congestion 1.2249, target density 0.62
   clk     setup WNS     -5.6 ps  TNS      -14.7 ps  8 failing endpoints

Clock trees
-----------

``repair_clock_nets`` no longer buffers the leaves after the tree. A call
with a 1 mm limit remains, which buffers nothing, because without it the
trunk moves and SRAM clock buffers that follow stop with EST-0104
(inconsistent parasitics state). The ``axi_clk`` delay loop overshot once by
114 ps, since the first delay buffer's step is no guide to the later ones.
It now adds three quarters of the estimated count each round and fails
unless the gap ends within 15 ps either way:

.. code-block:: text

   Crossing registers: clk 425.5 ps, axi_clk 86.2 ps, gap 339.3 ps after 0 buffers
   Crossing registers: clk 425.5 ps, axi_clk 98.1 ps, gap 327.4 ps after 1 buffers
   Crossing registers: clk 425.5 ps, axi_clk 424.8 ps, gap 0.7 ps after 21 buffers

From ``build/flow/cts_report.txt``:

.. code-block:: text

   slow clk     10440 registers, insertion delay mean 406.7 ps, 337.3 to 462.9 ps, spread 125.7 ps, 41 crossing registers at 425.5 ps
   slow axi_clk    91 registers, insertion delay mean 432.2 ps, 429.6 to 434.9 ps, spread 5.3 ps, 89 crossing registers at 432.2 ps
   fast clk     10440 registers, insertion delay mean 255.7 ps, 213.8 to 314.2 ps, spread 100.4 ps, 41 crossing registers at 273.0 ps
   Worst clock slew at a register, slow corner: 59.1 ps at u_config.u_tables_green.g_recip[6].u_recip.data_out[17]$_DFF_P_/CLK
   After repair
   slow setup WNS    -21.6 ps  TNS      -75.1 ps  13 failing endpoints
   slow hold  WNS     10.2 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS     -3.6 ps  TNS       -9.6 ps  10 failing endpoints

Before repair the worst setup endpoints were clock-gate enables
(``u_config.u_tables_red.g_recip[15].u_recip.u_gate.u_cell/ENA``, -223.2 ps).
A gate's clock pin is reached about 270 ps before the registers that it
feeds (197.5 ps against 465.8 ps in the skew report), so its enable check
loses that much of the period.

Global routing
--------------

The global router reported no overflow on any layer, with 25.3% of M2, 38.2%
of M3 and at most 22% of M4 to M7 in use. Repair on global-route parasitics
started from a slow setup WNS of -287.5 ps at 2,946 endpoints and ended its
setup phase at -112.4 ps (621 endpoints). Its hold phase then found 1,913
endpoints, the worst at -161.0 ps, and after 280 iterations in 12 minutes it
had reduced hold TNS only from -57,521 ps to -35,812 ps, with the worst
endpoint unchanged at -140.5 ps. It was stopped.

The stage was run again without repair (``SKIP_INCREMENTAL_REPAIR``), so
that the routed database comes first and timing is repaired on extracted
parasitics by an ECO. From ``build/flow/groute_report.txt``:

.. code-block:: text

   Cells 62088, cell area 8875 um2, LVT 17060, RVT 40436, SLVT 4592 (7.4% SLVT, limit 25%)
   slow setup WNS   -287.6 ps  TNS  -135107.3 ps  2726 failing endpoints
   slow hold  WNS    -84.5 ps  TNS    -3585.1 ps  134 failing endpoints
   fast setup WNS     61.7 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS   -154.8 ps  TNS   -56236.6 ps  1417 failing endpoints

The worst setup endpoints are the bank enables of the blue and green stores
(``u_blue.u_store.bank0_enable``), reached from the tracker's
``display_next`` register in the control strip through about 15 gates and
some 150 um of wire. The tracker decides each line's read bank and enable in
the same cycle in which every store registers them, so the path crosses the
die in one cycle. With placement parasitics it met by 11.8 ps after the tree.
Registering the read controls near each store is the RTL change that this
calls for.

Detailed routing
----------------

Detailed routing ran on 14 threads with ``DETAILED_ROUTE_END_ITERATION``
at 3, which the router takes as iterations 0 to 3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25181.
   [INFO DRT-0267] cpu time = 08:13:28, elapsed time = 00:43:08, memory = 25985.05 (MB), peak = 29368.12 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4698.
   [INFO DRT-0267] cpu time = 14:17:41, elapsed time = 01:14:48, memory = 31284.45 (MB), peak = 35110.03 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 3860.
   [INFO DRT-0267] cpu time = 08:17:01, elapsed time = 00:44:33, memory = 30728.62 (MB), peak = 35233.57 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.

The fourth iteration was still running when this record was written, so
run 3 has no final database, GDS or whole sign-off run yet. Each of the first
iterations touches most of the die, which suggests crowded pin access in the
dense lane regions rather than a few hot spots; the router's marker report of
the finished route will tell. The next pass starts with the RTL change
above, and then judges at global routing whether timing is near before the
route is started again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Die (um)
     - 251.73 x 182.12 (aspect 1.382)
     - 253.26 x 180.90 (aspect 1.400)
   * - Slow setup WNS at placement, ideal clocks
     - -1.0 ps
     - -5.6 ps
   * - Register tree spread at SS
     - 212.5 ps
     - 125.7 ps
   * - Worst register clock slew at SS
     - 85.6 ps
     - 59.1 ps
   * - Crossing registers, axi_clk after clk at SS
     - 32.5 ps
     - 6.7 ps
   * - Slow setup WNS after the tree and its repair
     - -46.8 ps
     - -21.6 ps
   * - Slow setup WNS on global-route parasitics
     - -133.6 ps, after repair on them
     - -287.6 ps, before repair on them
   * - Cells after the tree (run 3: at global routing, which added none)
     - 63,160
     - 62,088
   * - Detailed-route markers after the first iteration
     - 23,968
     - 25,181
