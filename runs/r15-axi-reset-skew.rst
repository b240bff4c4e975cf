Run 15: AXI reset valids and the clk-axi_clk pin skew
=====================================================

Run 15 is ``make final`` (8 threads a stage, 14 for the detailed route) in
a fresh clone of main with an empty ``build/`` on a new 15-core machine.
Synthesis to placement ran at commit ``db25885``, which clears BVALID and
RVALID at every ``axi_clk`` edge that samples ``axi_rst_n`` low and gives
the paths between ``clk`` and ``axi_clk`` 30 ps more setup and hold
uncertainty each way in both modes. The tree stage on ran at commit
``abcd90b``, whose two tree-stage changes came out of this run (below);
the later commits change no input of the stages up to the tree.

Tree stage
----------

The first four tries of the stage stopped at the same point, in the slew
repair after balancing:

.. code-block:: text

   Crossing registers: clk 372.7 ps at SS, axi_clk 383.7 ps, gap 2.1 ps after 23 buffers
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

A copy of the stage that caught the error showed where it came from:

.. code-block:: text

   EXP slew repair failed: EST-0104
   "rsz::insert_buffer_before_load_cmd $pin $buffer_cell $x $y $has_loc ..."
       (procedure "insert_buffer" line 56)
   "dmu_repeat_branches $net $driver"

Edits in the database (a net created and destroyed) went through at the
same point, before and after the failure. The removal of unloaded buffers
just before it was the first suspect: one try reset the parasitics after
it, and one moved it to the global-route stage, and the error stayed, so
both changes were dropped. Commit ``a7699b5`` adds the
repeaters in the database, as the stage adds lifts and splits, and the
stage then ran to its end, but one gated root net (``u_sense.u_exit_data``)
was left with 15 BUFx12f repeaters on it, 27 to 35 fF of pins:

.. code-block:: text

   Worst clock slew at a tree cell, slow corner: 88.1 ps at clkbuf_repeat_1198/A

That is over the 70 ps clock-path limit, so the detailed route that had
started on it was stopped after 6 min. Each repeater drives one pin, so
commit ``abcd90b`` makes them BUFx4f, which the next round upsizes where
slow. The stage then took 12.5 min:

.. code-block:: text

   2149 buffers added to balance the tree
   Removed 73 buffers that drive nothing
   Clock slew round 1: 16 nets over 55 ps at SS, 15 buffers upsized, 0 nets split, 5 repeaters, 0 left
   Clock slew round 2: 4 nets over 55 ps at SS, 1 buffers upsized, 0 nets split, 59 repeaters, 0 left
   Clock slew round 3: 0 nets over 55 ps at SS, 0 buffers upsized, 0 nets split, 0 repeaters, 0 left
   slow    clk       879 port registers, ... worst 27.6 ps from their mean, 25.4 ps from the mean of all registers
   Clock pins at slow    14061, worst slew 55.0 ps at u_config.u_tables_blue.g_knot[3].u_knot.data_out[10]$_DFF_P_/CLK
   Clock pins at typical 14061, worst slew 48.6 ps at clkload26/A
   After repair
   slow setup WNS    -28.4 ps  TNS     -228.7 ps  14 failing endpoints
   fast hold  WNS      2.1 ps  TNS        0.0 ps  0 failing endpoints

Balancing added 2,149 buffers (run 13: 1,539), and the mean ``clk``
register arrival at SS is 404.6 ps (run 13: 375.6 ps after balancing).

Global route
------------

No overflow (M2 32.1%, M3 47.1%, M4 15.6%, M5 27.3%, M6 25.4%, M7 3.6%
used), 772.9 mm, 4.9 min. The 40 ps of hold uncertainty that the stage
puts behind ``scan_in[16]`` now lands on ``u_axi_slave.b_valid``, the first
flop of chain 16 in this placement. After repair on global-route
parasitics (``build/flow/groute_report.txt``):

.. code-block:: text

   Cells 59347, cell area 8813 um2, LVT 16123, RVT 34966, SLVT 8258 (13.9% SLVT, limit 25%)
   slow setup WNS      3.4 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     13.2 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.7 ps  TNS        0.0 ps  0 failing endpoints

These include the crossing paths with their 55 ps setup and 40 ps hold
uncertainty.

Detailed route
--------------

The router (14 threads) began at 01:18 and ended with no violation after
1 h 27 min (peak 31.1 GB). For the first 20 minutes a global route of the
same commit in a second clone ran beside it at the lowest priority; that
clone's global-route report equals this run's line for line.

.. code-block:: text

   iteration      0      1     2    3   4  5  6
   violations 16410   1834  1006   26   1  1  0
   minutes     18.5   31.4  14.7 11.0 6.8 0.8 3.3

Run 14 took 3 h 22 min through 16,972, 1,893, 971, 36, 1, 1, 0 on the
earlier machine, whose other stages were also slower (global route 9 min
there, 4.9 min here). The machine may account for much of the gap to
release 1.0's 126 to 153 min, which were taken on earlier machines too; the
two were not run side by side.

ECO stage
---------

On the routed database's extraction (``build/flow/eco_report.txt``):

.. code-block:: text

   Routed database, on extracted parasitics
   Cells 59347, cell area 8813 um2, LVT 16123, RVT 34966, SLVT 8258 (13.9% SLVT, limit 25%)
   slow setup WNS    -32.1 ps  TNS      -32.7 ps  2 failing endpoints
   slow hold  WNS    -10.5 ps  TNS      -30.3 ps  3 failing endpoints
   fast hold  WNS    -10.8 ps  TNS     -137.6 ps  81 failing endpoints
   Vt swaps: 217, after 1.5 min
   After the Vt swaps
   slow setup WNS      5.7 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     10.2 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS     -2.8 ps  TNS       -7.1 ps  3 failing endpoints
   Worst setup 5.70 ps, worst hold -2.75 ps, 114 slew or load misses

Three hold misses at FF were left after the swaps, so the stage took its
rerouting path: repair added 299 cells (291 HB4xp67 hold delays), which
left setup +5.7 ps at SS and hold +1.7 ps at FF before routing, and its
detailed route (9 threads) began at 02:53. The stage log warns at that
repair that it has no estimated parasitics and uses wire load models
(EST-0027), and it again sources the global-route preparation script, so
the 40 ps of hold uncertainty at ``u_axi_slave.b_valid`` applies there too.
A copy of the stage that stopped after its swaps (same database, same
extraction, same swaps) named the three endpoints:

.. code-block:: text

   PROBE hold -2.75 at u_green.u_store.u_word.data_out[122]$_DFF_P_/SE from scan_en
   PROBE hold -2.41 at u_green.u_store.u_word.data_out[93]$_DFF_P_/SE from scan_en
   PROBE hold -1.97 at u_green.u_store.u_word.data_out[77]$_DFF_P_/SE from scan_en
   PROBE hold 0.66 at u_sense.u_entry_data.data_out[253]$_DFF_P_/D from sense_in_data[253]

All three are ``scan_en`` paths, which only the flow's constraints time
(from the clock edge, with a minimum input delay of 0); sign-off holds
``scan_en`` by case analysis in both modes. The rerouting was therefore
taken for a check that sign-off does not make. The worst crossing path in
the same report, ``core_available`` into ``u_axi_slave.request_write``,
met hold at FF by 3.4 ps with its 40 ps of inter-clock uncertainty.

The rerouting path's detailed route (9 threads) converged through 3,679,
3,093, 3,076 and then 756 violations in its fourth iteration, and ended
with none; the stage took 103.4 min in all. Its result
(``build/flow/eco_report.txt``):

.. code-block:: text

   Detailed routing ended after 1 attempts, at 102.4 min
   Router markers: 0
   Nets over the antenna rules: 0
   After the ECO, on extracted parasitics
   Cells 59646, cell area 8843 um2, LVT 15916, RVT 35470, SLVT 8260 (13.8% SLVT, limit 25%)
   slow setup WNS    -16.1 ps  TNS     -102.7 ps  20 failing endpoints
   slow hold  WNS     15.1 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.9 ps  TNS        0.0 ps  0 failing endpoints

Hold is met, but the new wiring took setup from +5.7 ps before routing to
-16.1 ps at SS, as the rerouting path did on run 9 (6 ps worse than the
swaps alone). The stage has no swap pass after its route, so the final
database carries the setup misses.

Second ECO pass
---------------

A copy of the stage's swap sequence run on the rerouted database and its
extraction made 32 swaps and closed timing. Commit ``4bdb881`` makes that
a second pass of the stage, run whenever the first pass rerouted, which
fails the stage if its swaps leave setup or hold short. It was run by
hand on run 15's first-pass database (``make`` would have rerun the whole
stage, 103 min), and the final stage was then rerun on its result:

.. code-block:: text

   Vt swaps: 32, after 1.4 min
   The Vt swaps closed timing, so the wiring stands
   After the ECO, on extracted parasitics
   Cells 59646, cell area 8843 um2, LVT 15946, RVT 35439, SLVT 8261 (13.9% SLVT, limit 25%)
   slow setup WNS      3.2 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     15.1 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.9 ps  TNS        0.0 ps  0 failing endpoints
   ECO finished after 2.9 min

Final database
--------------

``build/flow/final_report.txt`` (extracted parasitics, flow constraints):

.. code-block:: text

   Cells 59646, cell area 8843 um2, LVT 15946, RVT 35439, SLVT 8261 (13.9% SLVT, limit 25%)
   slow setup WNS      3.2 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.9 ps  TNS        0.0 ps  0 failing endpoints
   slow    clk       879 port registers, ... worst 37.4 ps from their mean, 35.9 ps from the mean of all registers
   fast    clk       879 port registers, ... worst 23.9 ps from their mean, 24.1 ps from the mean of all registers
   Worst clock slew at a register, slow corner: 64.0 ps at u_config.u_tables_blue.g_knot[3].u_knot.data_out[10]$_DFF_P_/CLK
   Worst clock slew at a tree cell, slow corner: 61.3 ps at clkload13/A

The layout picture (``runs/r15-routed.png``, written by
``flow/layout_picture.py``) and the clock-tree picture
(``runs/r15-clock-tree.png``, written by ``flow/clock_picture.py``) are
the final stage's.

Sign-off of the final database
------------------------------

``signoff run signoff/dmu.toml --record -j 7`` on the final database:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 136 s
           fail reset/rst_n: axi_rst_n to u_axi_slave.b_valid: stage 1 of 2 (u_axi_slave.b_valid) must feed
           one flip-flop of its own clock and nothing else, and feeds s_axi_bvalid, axi_rst_n to
           u_axi_slave.r_valid: ... feeds s_axi_rvalid, scan_out[16]
   SIGNOFF FAIL dmu (not signed off): 27 passed; failed: crossings

Every other check passed (slack, clocks, electrical, DRC, LVS, IR, bench,
gate-level simulation): setup +4.2 ps, hold +2.8 ps, 81.5 mW. The crossing
check reads the BVALID and RVALID registers, which now sample the
asynchronous ``axi_rst_n`` pin directly, as the first stage of an
unfinished synchronizer. That is the metastability weakness listed in the
README, and sign-off refuses it: the AXI reset change of commit ``db25885``
must be redone (for example with the reset pin declared synchronous to
``axi_clk`` in the specification and constraints, or another structure)
before release 1.1 can pass. ``signoff/dmu_vt.toml`` failed likewise; the
project's checks passed (floorplan, layout, leakage, clock-path slew,
crossing slack, four-state, formal, scan shift, hand-off views and their
checks). Their reports are in the run's build only.
