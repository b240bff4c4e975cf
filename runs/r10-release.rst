Run 10: release 1.0, the whole flow from a clean checkout
=========================================================

Run 10 is ``make signoff`` in a fresh clone of commit ``76803d4``, with an
empty ``build/`` and the thread counts that the Makefile pins (8 for every
stage, 14 for the detailed route, 9 for the ECO stage's route, which this
run did not reach). Nothing was copied from an earlier build. It started at
20:55 and ended at 01:30 (4 h 34 min), exit status 0, on an otherwise idle
15-core machine; two
``signoff run ... --release`` runs went beside it once the databases were
built (below).

Stages
------

Each stage's time, from the stage stamps:

.. code-block:: text

   synthesis          2.4 min
   floorplan          0.9 min
   placement         11.0 min   (8 threads)
   clock trees       18.4 min
   global route      14.3 min
   detailed route   126.0 min   (14 threads; 16139, 1692, 848, 12, 5, 1, 1, 0 violations)
   ECO                4.7 min   (Vt-only path: 36 data-path, 11 slew, 4 clock and 1 hold swaps)
   final              6.6 min
   Vt-recovery ECO   20.4 min   (8,600 swaps)

Synthesis to the Vt-recovery ECO took 3 h 25 min. The run repeats run 9
(``runs/r09-useful-skew.rst``) exactly: the synthesized netlist equals run
9's but for the source paths in its attributes, every stage log from the
floorplan to global route equals run 9's but for run times and the
databases' checksums (which hold paths too), the router passed through the
same violation counts, the ECO stage's report equals run 9's but for its
run times, and the final stage's report, the layout picture and the clock
tree picture are equal to run 9's byte for byte. The Vt-recovery ECO made
the same 8,600 swaps (5,900 LVT to RVT, 970 SLVT to LVT, 1,730 SLVT to
RVT). The ECO stage's report:

.. code-block:: text

   Routed database, on extracted parasitics
   slow setup WNS    -19.4 ps  TNS      -68.0 ps  5 failing endpoints
   fast hold  WNS     -5.1 ps  TNS      -18.6 ps  9 failing endpoints
   After the ECO, on extracted parasitics
   Cells 58835, cell area 8776 um2, LVT 17157, RVT 35629, SLVT 6049 (10.3% SLVT, limit 25%)
   slow setup WNS      3.4 ps  TNS        0.0 ps  0 failing endpoints
   slow hold  WNS     10.6 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      2.0 ps  TNS        0.0 ps  0 failing endpoints

Sign-off in ``make signoff``
----------------------------

``signoff run signoff/dmu.toml -j 8`` on the final database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 239 s
   PASS  clocks       16 of 16 items passed, 1002 s
   PASS  ir           2 of 2 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 1536 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_cycle=1 bench_latency_cycles=48 synth_cells=48749 die_area_um2=45815
            core_area_um2=43689 cell_area_um2=8775.5 wire_length_um=6.6728e+05 power_mw=81.1
            period_ns=0.8418 setup_slack_ns=0.003402 hold_slack_ns=0.001022 timed_endpoints=46146 ...
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 9's (setup +3.4 ps at SS, hold +10.6, +5.4 and
+1.0 ps at SS, TT and FF, port registers 37.0 ps from the mean, clock slew
49.0 ps at TT, 58,835 cells, IR drop 1.96%, 81.1 mW), and the record check
compared them with ``runs/signoff.csv`` and passed.

``signoff run signoff/dmu_vt.toml -j 8`` on the Vt-recovery ECO's database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 243 s
   PASS  frozen       24 of 24 items passed, 357 s
   PASS  clocks       16 of 16 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=80.877 period_ns=0.8418 setup_slack_ns=0.004455 hold_slack_ns=0.001931
            ... vt_eco_leakage_mw=0.90098
   SIGNOFF PASS dmu_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks in the same ``make signoff``:

.. code-block:: text

   Floorplan check: all passed          (placed database; 17 of 17 chains reach their scan_out,
                                         10485 flops on chains)
   Layout check: all passed             (final: SLVT 10.28% of 58835 cells, die aspect 1.4000)
   Layout check: all passed             (Vt-recovery ECO: SLVT 5.69%, RVT 73.53% of 58835 cells)
   Leakage at TT, cells                 final 150.083 uW, Vt-recovery ECO 121.265 uW
   SRAM macros                          773.400 uW both times (the SRAM model's one value; an estimate)
   four-state reset                     12 passed, 0 failed
   write data proof                     DONE (PASS, rc=0), cover and prove
   scan shift, final netlist            17 passed, 0 failed (10485 flops, 906 shift cycles)
   Abstract check: all passed           (998 pins, supplies on M9)
   Liberty models in a wrapper          all judged items pass at SS and FF; thinnest the sense
                                         exit's setup at SS, +1.3 ps
   SPEF check: all passed               (60743 nets at each corner)

The Liberty model check then put the port driver on the clock pins too,
which delayed the clock edge against the budgets' reference by the driver's
delay. It was corrected after this run to drive the data inputs only, and
``make handoff-check`` at commit ``30eeaf4`` on this run's build (no stage
rebuilt) passed with the corrected check at every interface; the sense exit's setup at SS reads +37.9 ps and the thinnest
hold is ``scan_in[16]``'s at FF, +30.3 ps (DMU integration notes, "Check
results of release 1.0").

Release bars
------------

With the databases of this run built, ``signoff run signoff/dmu.toml
--release --out build/signoff/dmu_release -j 6`` ran beside the sign-off
runs of ``make signoff``, and ``signoff run signoff/dmu_vt.toml --release
--out build/signoff/dmu_vt_release -j 6`` after it:

.. code-block:: text

   signoff 1.6d: dmu (block, asap7); logs in build/signoff/dmu_release
   PASS  drc          3 of 3 items passed, 1931 s
   PASS  mutants      2 of 2 items passed, 1941 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: dmu_vt (block, asap7); logs in build/signoff/dmu_vt_release
   PASS  frozen       24 of 24 items passed, 427 s
   PASS  clocks       16 of 16 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1995 s
   PASS  mutants      2 of 2 items passed, 1997 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dmu_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both report files give the verdict PASS with ``release`` true and no check
left unrun.

Clock trees
-----------

The mean clock arrival at the registers of each tree, from the figures of
sign-off's clocks check on the final database (``clock_arrival_*``), and at
the registers on paths between the two clocks, from the final stage's report
(``build/flow/final_report.txt``, slow and fast corners only):

.. code-block:: text

   corner  clk, all    axi_clk, all   clk, 41 crossing   axi_clk, 68 crossing
   SS      310.2 ps    335.6 ps       321.7 ps           335.5 ps
   TT      236.6 ps    254.1 ps       not reported       not reported
   FF      199.3 ps    210.5 ps       203.2 ps           210.4 ps

The ``axi_clk`` tree's crossing registers are clocked 13.8 ps after those
of ``clk`` at SS and 7.2 ps after at FF, inside the plan's 30 ps.

Read from the final database: the register tree's trunk runs at
y = 90.99 um from the ``clk`` pin through BUFx12f buffers at x = 9.61 um
(control strip), 66.64 um (red lane), 126.95 um and 130.19 um to the
register tree's root ``clkbuf_0_clk_regs`` at (133.16, 90.99) um in the
green lane region, between the green column's pin edge at x = 116.63 um and
the sense corridor. The clock gates' tree is built on the ``clk`` net
itself, so the ``clk`` pin also drives its root buffer ``clkbuf_0_clk`` at
(136.84, 88.83) um, over about 127 um of wire with no buffer in between.
That input slews 104.1, 78.5 and 67.6 ps at SS, TT and FF, and the trunk's
first buffer 90.6, 59.1 and 42.6 ps (``make clock-slew``, below).

Clock tree input slew
---------------------

Sign-off's clock slew limit (60 ps at TT) applies to the registers' clock
pins, and the constraints set no slew limit on clock paths. The report
``make clock-slew`` (``scripts/clock_slew.tcl``, added after run 10's
commit and not part of ``make signoff``) reads the slew at every input pin
of the clock nets, one corner a session. It ran on run 10's final database
with the parasitics that run 10's ``signoff/dmu.toml`` run extracted:

.. code-block:: text

   corner  class      pins  worst_ps  over_60
   SS      register  10489      57.3        0
           sram          6      27.7        0
           gate        160     114.3       43
           tree       1751     221.1      219
   TT      register  10489      49.0        0
           sram          6      21.3        0
           gate        160     107.9       35
           tree       1751     222.5      173
   FF      register  10489      46.0        0
           sram          6      18.7        0
           gate        160     109.9       33
           tree       1751     230.9      164

The registers agree with sign-off's figure (49.0 ps at TT). The tree's own
inputs do not keep 60 ps: the worst are leaf buffers behind level-5
buffers that the legaliser put at the SRAM columns' edges, such as
``clkbuf_5_7__f_clk_regs`` at (80.1, 6.5) um driving six leaf buffers up to
149 um away, and the clock gates of the green reciprocal tables. Every pin
stays under the flow's 260 ps slew bound and the library's 320 ps. Moving
those buffers back to their loads was tried for run 9 and left the port
registers further from the mean (the plan, "Clocks, scan and Vt"), so it
stands as a weakness of the tree.
