Run 11: make signoff of main after release 1.0
==============================================

Run 11 is ``make signoff`` in a fresh clone of commit ``a9b4e9d``, with an
empty ``build/`` and the thread counts that the Makefile pins (8 for every
stage, 14 for the detailed route). The commit differs from release 1.0
(``ce1f0f7``) in the documents, the run records and the Liberty model check
(``scripts/check_handoff_timing.py``), which now drives the data inputs
only and no longer the clock pins; no stage reads any of them. It started at
02:38 and ended at 07:53 (5 h 15 min), exit status 0. A trial of the
tree stage on 4 threads (the specification, "Clocks, scan and Vt") ran
beside it from placement to the tree stage.

Stages
------

Each stage's time, from the stage stamps:

.. code-block:: text

   synthesis          2.8 min
   floorplan          1.0 min
   placement          9.6 min   (8 threads)
   clock trees       21.2 min
   global route      15.3 min
   detailed route   152.5 min   (14 threads; 16139, 1692, 848, 12, 5, 1, 1, 0 violations)
   ECO                5.7 min
   final              9.0 min
   Vt-recovery ECO   27.5 min

The detailed route took 26 minutes longer than run 10's with the same
thread count and nothing else running. The run repeats run 10: the tree
stage's and the global route's reports, the final stage's report, the
layout picture and the clock tree picture equal run 10's byte for byte, the
router passed through the same violation counts, and the ECO stage's report
equals run 10's but for its run times.

.. figure:: r09-routed.png

   The routed layout, M3 to M7. Run 11's picture equals run 9's and run
   10's byte for byte, so the committed picture of run 9 serves.

Sign-off in ``make signoff``
----------------------------

``signoff run signoff/dmu.toml -j 8`` on the final database:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1524 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_cycle=1 bench_latency_cycles=48 synth_cells=48749 die_area_um2=45815
            core_area_um2=43689 cell_area_um2=8775.5 wire_length_um=6.6728e+05 power_mw=81.1
            period_ns=0.8418 setup_slack_ns=0.003402 hold_slack_ns=0.001022 ...
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of its 94 figures, all but the RTL simulation's run time equal run 10's.

``signoff run signoff/dmu_vt.toml -j 8`` on the Vt-recovery ECO's database:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1560 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=80.877 period_ns=0.8418 setup_slack_ns=0.004455 hold_slack_ns=0.001931 ...
   SIGNOFF PASS dmu_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Of its 100 figures, all but the RTL simulation's run time equal run 10's.

The project's own checks in the same ``make signoff`` all passed: the
floorplan check, the layout check on both databases, the TT leakage report
(cells 150.083 uW on the final database, 121.265 uW after the Vt-recovery
ECO), the four-state run (12 passed), the write data proof (cover and
prove, DONE (PASS)), the scan shift run on the final netlist (17 passed,
0 failed) and the hand-off checks on the views that ``make handoff`` built
again. The SS and FF Liberty models, the abstract and the pin order equal
run 10's byte for byte, and the corrected Liberty model check passed with
the figures of the DMU integration notes ("Check results of release 1.0"):
the sense exit's setup at SS +37.9 ps, ``scan_in[16]``'s hold at FF
+30.3 ps.
