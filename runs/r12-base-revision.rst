Run 12: release 1.1 base-layer revision
=======================================

Run 12 is ``make signoff`` (8 threads a stage, 14 for the detailed route) in
a fresh clone of main with an empty ``build/`` and the lock beside it. It
started at commit ``a497c09``, where synthesis, the floorplan and placement
ran, and was stopped in the tree stage when the tree trial beside it showed
a clock net of 94.1 ps at SS after balancing. The clone was then moved to
commit ``4774e55``, whose only flow change is the slew repair's repeaters
after balancing, and ``make signoff`` went on from the tree stage: the
synthesis, floorplan and placement stages were kept, since their inputs'
content was unchanged. The RTL, outline, pins and locked limits are those
of release 1.0.

What changed against release 1.0:

- both modes' constraints limit every clock-path pin to 70 ps
  (``set_max_transition -clock_path``), and ``make clock-slew`` checks it
  in both modes at SS, TT and FF on the final and Vt-recovery ECO
  databases;
- 48 spare groups (672 RVT cells) after global placement;
- the tree stage: a root buffer at the ``clk`` pin with two repeaters to
  the clock gates' tree, displaced tree buffers moved to their loads'
  centroid, clock-slew repair to 55 ps at SS, the two trees aligned at
  their roots, the leaf pass aimed at the port registers' mean and the port
  pass at a fixed target (the DMU specification, "Clock-path slew");
- clock nets routed on M4 to M7.

Placement
---------

The place stage put the spare groups in after the scan stitch:

.. code-block:: text

   Spare cells: 672 in 48 groups, 1.29% of 52207 logic cells

``doc/spare_cells.txt`` (``make spare-report`` on this run's placed
database) lists them; it equals the committed file.

Tree
----

From ``build/flow/cts_report.txt`` and the stage log, on placement
parasitics, ``clk``:

.. code-block:: text

   After the tree builder
   slow    clk     10494 registers, insertion delay mean 326.9 ps, 288.0 to 379.0 ps, spread 90.9 ps
   slow    clk       879 port registers, ... worst 45.6 ps from their mean, 40.5 ps from the mean of all registers
   Worst clock slew at a tree cell, slow corner: 258.1 ps at clkbuf_leaf_142_clk_regs/A
   Root buffer clkbuf_root_clk15328 at (3.20, 86.80)
   Moved 215 tree buffers to their loads' centroids, 20.3 um each on average
   Clock slew round 1: 27 nets over 55 ps at SS, 23 buffers upsized, 0 nets split, 0 repeaters, 0 left
   Clock slew round 5: 0 nets over 55 ps at SS, ...
   Tree roots: gated registers 52.5 ps after the others at SS, after 0 buffers
   Tree roots: gated registers -1.1 ps after the others at SS, after 4 buffers
   1387 buffers added to balance the tree
   Clock slew round 2: 2 nets over 55 ps at SS, 0 buffers upsized, 0 nets split, 23 repeaters, 0 left
   Clock slew round 4: 0 nets over 55 ps at SS, ...
   After repair
   slow    clk     10494 registers, insertion delay mean 381.2 ps, 350.3 to 418.2 ps, spread 67.9 ps
   slow    clk       879 port registers, ... worst 36.6 ps from their mean, 32.1 ps from the mean of all registers
   typical clk       879 port registers, ... worst 25.4 ps from their mean, 26.1 ps from the mean of all registers
   fast    clk       879 port registers, ... worst 20.7 ps from their mean, 23.3 ps from the mean of all registers
   Worst clock slew at a tree cell, slow corner: 54.3 ps
   slow setup WNS    -13.0 ps  TNS      -14.3 ps  2 failing endpoints
   fast hold  WNS      5.0 ps  TNS        0.0 ps  0 failing endpoints

The stage took 32 min on 8 threads (release 1.0: 18.4 min). The repeaters
after balancing cost the port registers 12.5 ps at SS against the trial
without them (19.6 ps), which leaves 10 ps under sign-off's 42.1 ps for
routing.

Global route
------------

No overflow (M3 46.5% used, M4 14.9%, M5 27.9%), 770.2 mm. After repair on
global-route parasitics:

.. code-block:: text

   Cells 59353, cell area 8842 um2, LVT 17142, RVT 35155, SLVT 7056 (11.9% SLVT, limit 25%)
   slow setup WNS    -38.5 ps  TNS     -251.9 ps  16 failing endpoints
   slow hold  WNS      9.7 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      5.0 ps  TNS        0.0 ps  0 failing endpoints

Release 1.0 read -44.0 ps here.

Detailed route
--------------

The router (14 threads) ran unbounded from 17:45 to 21:24 (3 h 40 min,
peak 32.6 GB) and ended with no violation: 17,155, 1,721, 870, 20, 3, 3
and 0 after its iterations (release 1.0: 16,139, 1,692, 848, 12, 5, 1, 1,
0, in 2 h 6 min on an otherwise idle machine; here the tree trial and
other runs shared the machine during the first iteration).

ECO stage
---------

On the routed database's extraction (``build/flow/eco_report.txt``):

.. code-block:: text

   Cells 59353, cell area 8842 um2, LVT 17142, RVT 35155, SLVT 7056 (11.9% SLVT, limit 25%)
   Spare cells 672: 59353 cells with spares, 58681 without spares
   slow setup WNS    -10.7 ps  TNS      -25.6 ps  7 failing endpoints
   slow hold  WNS    -18.0 ps  TNS      -19.1 ps  2 failing endpoints
   fast hold  WNS    -12.2 ps  TNS      -56.7 ps  16 failing endpoints
   After the Vt swaps
   slow setup WNS      3.2 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     -1.6 ps  TNS       -1.6 ps  1 failing endpoints
   fast hold  WNS     -5.5 ps  TNS       -5.5 ps  1 failing endpoints
   Worst setup 3.19 ps, worst hold -5.51 ps, 20 slew or load misses
   Repair: 149 cells added, 0 resized, 0 removed, after 4.7 min
   After repair, before routing
   slow setup WNS      5.3 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS      7.7 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      5.0 ps  TNS        0.0 ps  0 failing endpoints
   Nets changed: 301, of which 152 still had wiring, now dropped

The Vt swaps alone, which closed release 1.0, left two hold endpoints and
20 slew or load misses here, so the stage took its rerouting path: 149
added cells (145 of them HB4xp67 hold buffers) and a second detailed route
of the changed nets. Release 1.0 had no hold miss on its routed database
(setup -19.4 ps, hold -5.1 ps at FF before the swaps, closed by the swaps),
so the longer tree and the hold buffers of this revision cost the ECO
stage its short path.

A timing run on the routed database and its extraction (both corners,
flow constraints, not committed) named the hold misses before the swaps.
All but one end at a scan input:

.. code-block:: text

   slow  -17.99 u_axi_slave.r_data[18]$_SDFFE_PN0P_/SI   (from scan_in[16])
   slow   -1.14 u_config.u_tables_red.g_recip[8].u_recip.data_out[21]$_DFF_P_/D
   fast  -12.23 u_axi_slave.r_data[18]$_SDFFE_PN0P_/SI
   fast   -9.19 u_red.u_store.u_bank1.u_macro/wd_in[42]
   fast   -6.41 u_config.u_tables_blue.g_recip[2].u_recip.data_out[16]$_DFF_P_/SI
   ... 12 more scan inputs at FF between -5.2 and -0.2 ps

The worst is the ``scan_in[16]`` input, whose delay the flow constraints
count from a register's clock pin: launch and capture run through the 24
buffers of the ``axi_clk`` delay chain on different derates with no common
path credit (344.4 ps against 393.9 ps at the chain's end), so the tree's
length costs hold there directly.

The stage was run again later with the same inputs and took the
same path. Its router ran 2,388 and 1,987 violations after its first two
iterations (85 and 77 min on 9 threads, peak 30.7 GB) and stopped 13 min
into its third with DRT-1231, no access point at
``u_green.u_store.u_word.data_out[39]$_DFF_P_/SI``. The stage dropped that
net's wiring and routed again from the start, as it is written to; that
second route stood at 70% of its first iteration with 3,466 violations
after 44 min when the stage was stopped, after 3 h 45 min in all, to free
the machine for run 13's detailed route, since both routers need about 31
GB. Run 12 therefore has no ECO database, final database, Vt-recovery ECO,
sign-off, clock-path slew check or hand-off views.

Clock-path slew on the routed database
--------------------------------------

``make clock-slew`` on the routed database (``routed.odb``, before the ECO
stage) with the ECO stage's extraction (``eco_routed.spef``) read for SS,
TT and FF, in a copy of the flow whose constraints limit clock paths to 40
ps (the check's bad-input run, DMU verification plan), read 2,576 clock
nets and 13,463 clock input pins in each mode. Worst slew by class:

.. code-block:: text

   corner  register  sram  gate  tree
   SS      54.9      24.8  54.0  64.9   (clkbuf_split_188/A)
   TT      49.0      18.9  48.6  62.1
   FF      46.7      16.0  48.0  63.0

Every pin is within the constraints' 70 ps at each corner on this
extraction, against release 1.0's 222.5 ps at TT. Sign-off's own
extraction of a final database has not been read: run 12 has none.
