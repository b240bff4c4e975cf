Run 13: spare flops tied off the clock trees
============================================

Run 13 is ``make groute`` and then ``make signoff`` (8 threads a stage,
14 for the detailed route) in a fresh clone of main at commit ``6d77a38``
with an empty ``build/`` and the lock beside it. Its flow differs from run
12's in one place: the spare flops' clock pins are on their group's TIELO
net instead of the ``clk`` tree, and every spare is dont_touch. The RTL,
outline, pins and locked limits are those of release 1.0. It ran beside
run 12's ECO stage, so the machine was shared (17 threads on 15 cores)
until global routing ended.

Placement
---------

.. code-block:: text

   Spare cells: 672 in 48 groups, 1.29% of 52207 logic cells
   Spare check: 48 groups complete, supplied, tied and dont_touch

``doc/spare_cells.txt`` is this run's placed-database report. Stage times:
synthesis 2.6 min, global placement 12.0 min.

Tree
----

From ``build/flow/cts_report.txt`` and the stage log, on placement
parasitics, ``clk`` (10,398 registers, the 96 spare flops no longer among
them):

.. code-block:: text

   Moved 211 tree buffers to their loads' centroids, 20.0 um each on average
   Clock slew round 2: 18 nets over 55 ps at SS, 3 buffers upsized, 1 nets split, 107 repeaters, 0 left
   Tree roots: gated registers 54.0 ps after the others at SS, after 0 buffers
   Tree roots: gated registers 0.4 ps after the others at SS, after 4 buffers
   1539 buffers added to balance the tree
   After repair
   slow    clk       879 port registers, ... worst 27.1 ps from their mean, 34.4 ps from the mean of all registers
   typical clk       879 port registers, ... worst 18.2 ps from their mean, 27.2 ps from the mean of all registers
   fast    clk       879 port registers, ... worst 17.0 ps from their mean, 23.5 ps from the mean of all registers
   Clock pins at slow    13550, worst slew 55.0 ps
   Clock pins at typical 13550, worst slew 49.5 ps
   Clock pins at fast    13550, worst slew 49.1 ps
   slow setup WNS     -3.2 ps  TNS       -4.6 ps  2 failing endpoints
   fast hold  WNS      4.6 ps  TNS        0.0 ps  0 failing endpoints

The stage took 39.5 min on 8 threads on the shared machine.

Global route
------------

No overflow (M2 32.0%, M3 47.0%, M4 15.9%, M5 28.3%, M6 25.2%, M7 3.4%
used), 776.1 mm, 12.4 min. After repair on global-route parasitics
(``build/flow/groute_report.txt``):

.. code-block:: text

   Cells 59927, cell area 8900 um2, LVT 17141, RVT 35639, SLVT 7147 (11.9% SLVT, limit 25%)
   slow setup WNS    -20.9 ps  TNS     -124.1 ps  11 failing endpoints
   slow hold  WNS      9.7 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.3 ps  TNS        0.0 ps  0 failing endpoints

Run 12 read -38.5 ps and +5.0 ps at FF here. The detailed route waits
for run 12's ECO stage, whose router needs about 32 GB, as this one does.

Detailed route
--------------

The router (14 threads) began at 02:18, once run 12's ECO stage had been
stopped, with a CI run beside it at the lowest priority until 03:33. Its
first iteration ended with 16,825 violations after 43 min (peak 27.3 GB;
run 12: 17,155 after 49 min on a shared machine), and its second stood at
40% with 12,168 after 29 min (run 12: 40 min). The run ended with the
machine's session, the router at 70% of its second iteration with 8,743
violations after 49 min of it (run 12: 52 min to the same point), so it
has no routed database and no sign-off. Run 14 (``runs/r14-scan-hold.rst``)
took its build up to global routing.
