Run 6: timing ECO by Vt swaps on the routed database
=====================================================

This record takes run 6's routed database (see the run 6 record) through the
ECO stage as it stands at commit ``5261729``, then through the final stage
and the whole sign-off. Nothing before the ECO stage was run again.

Why the swaps come first
------------------------

The ECO stage's rerouting path, with 215 new and resized cells on this
database, left 1,788 router markers after a first iteration of 56 minutes,
and its second iteration took as long (see the run 6 record). The router
sweeps the whole design in each of its first iterations, however few nets
changed. Both misses of run 6 could close without new wiring:

* The one setup miss, -9.5 ps at SS in the red divider from stage 8 to
  stage 9, runs through six RVT majority gates of a carry chain.
* The worst hold miss, -8.3 ps at FF from ``u_reset_control.reset_stage[2]``
  to a scan input of the red store's word register, has no cell between the
  two registers. Its start register is LVT with 215 ps of setup slack, and
  the capture clock arrives 47.6 ps after the launch clock.

So the stage now swaps cells on each failing path to a twin of the same
footprint before anything else (the plan, Timing ECO).

Result
------

The stage ran on 4 threads and took 5.2 minutes after the extraction, which
runs in a session of its own. Its report (``build/flow/eco_report.txt``), on
the extracted parasitics of the routed database:

.. code-block:: text

   Routed database, on extracted parasitics
   Cells 63454, cell area 8995 um2, LVT 17307, RVT 40353, SLVT 5794 (9.1% SLVT, limit 25%)
   slow setup WNS     -9.5 ps  TNS       -9.5 ps  1 failing endpoints
   slow hold  WNS      9.3 ps  TNS        0.0 ps  0 failing endpoints
   fast setup WNS    177.8 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS     -8.3 ps  TNS      -37.5 ps  19 failing endpoints
   Vt swaps: 53, after 3.0 min
   After the Vt swaps
   slow setup WNS      3.1 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS      9.3 ps  TNS        0.0 ps  0 failing endpoints
   fast setup WNS    177.8 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints
   The Vt swaps closed timing, so the route stage's wiring stands

Setup took 2 faster twins and hold 51 slower ones. The Vt mix moved from
17,307 LVT, 40,353 RVT and 5,794 SLVT cells to 17,262, 40,400 and 5,792. The
route stage's wiring and router markers stand unchanged, so the layout
picture of the run 6 record holds for this database too.

The stage's first tries on this database stopped on freed path objects once
a swap had retimed the design, and then skipped every register, because a
register's clock pin sits on a clock net. Both were fixed before the run
above.

The final stage was run by its recipe directly on this build, because the
checkout's tree scripts are newer than the ones that built run 6's tree, so
``make final`` would have built the tree again.

Sign-off
--------

``signoff run signoff/dmu.toml -j 7`` on the final database, 38 minutes:

.. code-block:: text

   SIGNOFF FAIL dmu (not signed off): 25 passed; failed: slack; open: drc, clocks, record

===================== ===================================================
Check                 Result
===================== ===================================================
slack                 setup +3.10 ps at SS, hold +2.03 ps at FF, +7.58 ps
                      at TT and +9.29 ps at SS, in both modes. Its only
                      failure is the pending row, which no longer excuses
                      anything, so the row is removed
clocks                as before the ECO: port-register skew 46.5, 49.1 and
                      52.4 ps at SS, TT and FF against 42.1 ps, clock slew
                      62.7 ps at TT at 4 pins against 60 ps
drc                   as before the ECO: M6.W.2 82 and V7.M7.EN.1 12, at the
                      power grid's stacked M5 to M8 vias, on the 99 of 494
                      windows that the deck ran
routing, lvs,         pass
electrical, power,
ir, timing views
record                open, ``runs/signoff.csv`` is not written
===================== ===================================================

The figures: 63,454 cells, 8,995 um2 of cells, 701.3 mm of wire, 0 router
markers, 81.87 mW on the workload at TT, IR drop 2.77%, 46,146 timed
endpoints.

Vt-recovery ECO and hand-off on this database
----------------------------------------------

The Vt-recovery ECO, with the fence around failing endpoints and the recheck
of the whole design after its swaps (the plan, Vt recovery), then ran on
this final database on 3 threads in 40.8 minutes, and the hand-off views
were written from its result. Both were run by their recipes directly, for
the reason given above.

.. code-block:: text

   Swapped:   6004 LVT to RVT
   Swapped:    809 SLVT to LVT
   Swapped:   1712 SLVT to RVT
   Swapped 8525 cells after 15270 tries, 22.24 uW of TT leakage by the Liberty means, at 40.5 min
   Cells moved or resized: 0
   slow    setup WNS     2.70 ps  TNS       0.00 ps  0 failing endpoints
   fast    hold  WNS     2.03 ps  TNS       0.00 ps  0 failing endpoints
   Regressions against the final database: 0

``make leakage`` and ``make check-layout`` on both databases:

================== ================== ==================
Figure             Final database     After the Vt ECO
================== ================== ==================
Cell leakage at TT 149.21 uW          122.05 uW
SRAM leakage at TT 773.4 uW           773.4 uW
(estimate)
LVT cells          17,262             12,067
RVT cells          40,400 (63.67%)    48,116 (75.83%)
SLVT cells         5,792 (9.13%)      3,271 (5.15%)
Layout check       passes             passes, with the RVT
                                      floor
================== ================== ==================

``make handoff`` and ``make handoff-check`` on the Vt-recovery ECO's
database: the abstract, timing-model and SPEF checks pass. At SS the tightest
port budget is the sense output's setup, met by 0.9 ps.

``signoff run signoff/dmu_vt.toml -j 5`` on the Vt-recovery ECO's database,
55 minutes:

.. code-block:: text

   SIGNOFF FAIL dmu_vt (not signed off): 25 passed; failed: drc, slack, clocks, electrical, record

``frozen`` passes (no cell moved, no net rerouted), and slack and electrical
fail only on their pending rows, which still named run 5's misses and are
removed. Setup is +2.70 ps at SS and hold +2.03 ps at FF. Clocks and DRC
fail as on the final database, since the ECO changes no clock cell and no
wire, and the record has no row. Those three now have pending rows of their
own.

The SPEF check lists 53 nets with one pin or port and no parasitics. Ten
are the unread inputs. The other 43 are outputs of clock buffers that drive
nothing, 35 of them BUFx2 delay buffers from the tree stage's balancing.
Counted again until none was left, the database holds 84 buffers with no
load. The tree stage now removes them after balancing, from the next run on.
