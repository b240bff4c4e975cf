Run 16: synchronous AXI reset
=============================

Run 16 is ``make final`` (8 threads a stage, 14 for the detailed route) in
a fresh clone of main with an empty ``build/`` on a new 15-core machine,
then the sign-off runs and the project's checks one after another.
Synthesis to the route stage ran at commit ``ca1f639``, whose RTL and
constraints make ``axi_rst_n`` synchronous to ``axi_clk`` (commit
``b7a1fbd``): both modes give it the AXI inputs' 840 ps input delay with
setup and hold checks, and the crossing lists of both sign-off
configurations name only ``rst_n``. The ECO stage on ran at commit
``15698d0``, whose ECO stage decides between swaps and rerouting without
the hold paths from ``scan_en``. Sign-off ran at commit ``9f6c93d``, whose
bench vectors change ``axi_rst_n`` only right after an ``axi_clk`` edge;
no flow input differs between the three commits but ``flow/eco.tcl``.

Cause and fix
-------------

Run 15's final database failed sign-off's crossing check, because BVALID
and RVALID sampled ``axi_rst_n``, which its constraints treated as
asynchronous, outside a synchronizer. The reset is now an ordinary input
of ``axi_clk``, so the two registers sample a timed input and the
synchronizer ``u_axi_slave.u_sync`` is a plain two-flop delay. Run 15's
flow never repaired hold on the pin; in this run the tree stage and the
global-route stage repair it like any AXI input.

Tree stage and global route
---------------------------

The tree stage and the global route repeat run 15's figures but for one
cell (59,348 cells at global route, run 15: 59,347):

.. code-block:: text

   Clock slew round 3: 0 nets over 55 ps at SS, 0 buffers upsized, 0 nets split, 0 repeaters, 0 left
   slow setup WNS    -28.4 ps  TNS     -228.7 ps  14 failing endpoints
   fast hold  WNS      2.1 ps  TNS        0.0 ps  0 failing endpoints

Global route had no overflow (M2 32.1%, M3 47.1%, M4 15.6%, M5 27.3%, M6
25.4%, M7 3.6%), 772.9 mm. After repair on its parasitics
(``build/flow/groute_report.txt``):

.. code-block:: text

   Cells 59348, cell area 8813 um2, LVT 16123, RVT 34967, SLVT 8258 (13.9% SLVT, limit 25%)
   slow setup WNS      3.4 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     13.2 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.7 ps  TNS        0.0 ps  0 failing endpoints

Detailed route
--------------

The router (14 threads) ended with no violation after 3 h 13 min (peak
32.7 GB), against 1 h 27 min in run 15 on another machine:

.. code-block:: text

   iteration      0      1     2    3   4  5  6
   violations 16343   1707   920   36   1  1  0

For its first 30 minutes the bench's simulations and a sign-off run of
the function checks (2 jobs) ran beside it. The cause of the rest of the
gap was not looked into.

ECO stage
---------

On the routed database's extraction (``build/flow/eco_report.txt``):

.. code-block:: text

   slow setup WNS    -24.1 ps  TNS      -24.1 ps  1 failing endpoints
   fast hold  WNS    -10.3 ps  TNS     -116.5 ps  78 failing endpoints
   Vt swaps: 200, after 1.7 min
   After the Vt swaps
   slow setup WNS      3.2 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS      9.3 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS     -2.2 ps  TNS       -6.4 ps  3 failing endpoints
   Worst setup 3.24 ps, worst hold -2.21 ps, 104 slew or load misses
   Hold misses from scan_en: 3, worst -2.21 ps; worst hold of the other paths 0.00 ps
   The Vt swaps closed timing, so the wiring stands
   ECO finished after 3.4 min

As in run 15, three hold misses at FF were left, all from ``scan_en``,
which the flow times from the clock edge and sign-off holds constant. With
commit ``15698d0`` the stage kept the route stage's wiring, where run 15
had spent 103 min rerouting and a second pass of swaps. The final stage's
report (``build/flow/final_report.txt``), on its own extraction:

.. code-block:: text

   Cells 59348, cell area 8813 um2, LVT 15923, RVT 35165, SLVT 8260 (13.9% SLVT, limit 25%)
   slow setup WNS      3.2 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS      9.3 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      0.7 ps  TNS        0.0 ps  0 failing endpoints
   slow    clk       879 port registers, mean 387.3 ps, 348.7 to 418.1 ps, spread 69.5 ps, worst 38.6 ps from their mean, 36.7 ps from the mean of all registers
   Worst clock slew at a tree cell, slow corner: 61.2 ps at clkload13/A

The routed layout is ``r16-routed.png`` and the clock trees
``r16-clock-tree.png``.

Sign-off of the final database
------------------------------

``signoff run signoff/dmu.toml --record -j 8`` on the final database, at
commit ``9f6c93d``:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 179 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  bench        16 of 16 items passed, 477 s
   PASS  drc          3 of 3 items passed, 1602 s
   PASS  mutants      2 of 2 items passed, 1619 s
   SIGNOFF PASS dmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``), against run 15's sign-off of its final
database, which failed crossings alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - crossings
     - FAIL (BVALID and RVALID sample ``axi_rst_n``)
     - PASS, 3 of 3
   * - setup at SS, functional mode
     - +3.2 ps
     - +3.2 ps
   * - hold at SS, TT, FF (both modes)
     - not recorded here
     - +9.3, +4.8, +0.7 ps
   * - setup at SS, shift mode
     - not recorded here
     - +805.8 ps
   * - port registers from the mean
     - 35.9 ps
     - 36.7 ps
   * - clock skew, clock slew
     - not recorded here
     - 97.8 ps, 55.7 ps
   * - static IR drop
     - not recorded here
     - 1.85%
   * - power on the workload at TT
     - not recorded here
     - 81.5 mW (SRAM model's share an estimate)
   * - cell area, wire length
     - 8,843 um2
     - 8,812.8 um2, 660.9 mm

The timing check's worst hold at FF, +0.7 ps, is the same in both modes.
Run 15's figures are those of its final report in its record, on the
flow's constraints.

Crossing paths
--------------

``make crossing-slack`` on the final database and the parasitics of its
sign-off run, with the 30 ps of pin-to-pin skew each way that the
constraints add to these paths. Worst slack in ps, with the endpoint
count (39 from ``axi_clk`` into ``clk``, 43 from ``clk`` into
``axi_clk``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - axi_clk to clk setup
     - axi_clk to clk hold
     - clk to axi_clk setup
     - clk to axi_clk hold
   * - func
     - SS
     - +287.6
     - +90.5
     - +283.8
     - +32.0
   * - func
     - TT
     - +460.0
     - +39.1
     - +434.0
     - +11.6
   * - func
     - FF
     - +555.9
     - +6.6
     - +517.2
     - +2.8
   * - shift
     - SS
     - +9,445.8
     - +90.5
     - +9,442.0
     - +32.0
   * - shift
     - TT
     - +9,618.2
     - +39.1
     - +9,592.2
     - +11.6
   * - shift
     - FF
     - +9,714.1
     - +6.6
     - +9,675.4
     - +2.8

The worst setup endpoints are ``u_config.command_write`` and
``u_axi_slave.r_data``, the worst hold endpoints
``u_config.command_address[5]`` and ``u_axi_slave.request_write``. The
thinnest figure is the hold into
``u_axi_slave.request_write`` at FF, +2.8 ps after the 30 ps of skew.

Project checks
--------------

On the final database, each passed: the floorplan check, the layout
check (SLVT 14.08% of the cells without spares), the four-state reset
simulation (12 of 12 outputs known), the write-hold proof, the scan shift
simulation (17 of 17 chains) and ``make crossing-slack``. The TT leakage
of the cells is 170.52 uW, and the SRAMs' 773.4 uW (estimate). The
clock-slew check passed at every clock pin within 70 ps in both modes at
SS, TT and FF. ``make clock-latency`` gives a mean ``clk`` register
arrival at SS of 385.3 ps with the constraints' BUFx4 on the clock pins
and 380.0 ps with a BUFx24 (``axi_clk``: 392.3 and 389.3 ps).

``make handoff`` built the views from the Vt-recovery ECO's database and
``make handoff-check`` passed: abstract (998 pins, supplies on M9), SPEF
at each corner, and the SS, TT and FF models in a wrapper against the
port budgets, the AXI reset among them:

.. code-block:: text

   PASS  ss   axi in                   setup 486.8, hold 92.3 ps, judged
   PASS  ss   axi reset                setup 567.5, hold 138.4 ps, judged

Vt-recovery ECO
---------------

``make vt_eco`` on the final database, then ``signoff run
signoff/dmu_vt.toml --record -j 8`` on its result:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 493 s
   PASS  drc          3 of 3 items passed, 1488 s
   SIGNOFF PASS dmu_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Final database
     - After the Vt-recovery ECO
   * - setup at SS
     - +3.2 ps
     - +3.3 ps
   * - hold at FF
     - +0.7 ps
     - +0.7 ps
   * - cells' leakage at TT (``make leakage``)
     - 170.52 uW
     - 139.66 uW
   * - RVT, SLVT of the cells without spares (``make check-layout``)
     - 58.79%, 14.08%
     - 70.54%, 8.95%
   * - power on the workload at TT
     - 81.5 mW
     - 81.2 mW

The layout check with the Vt-recovery floor passed on the ECO's database.

The clock-slew and crossing-slack checks passed on the ECO's database
and its sign-off run's parasitics as well.
