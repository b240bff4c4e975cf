Vt-recovery ECO and hand-off views on run 5's database
======================================================

Both new stages ran on copies of run 5's final database, which is not signed
off, to try them before a closed database exists. The Vt-recovery ECO ran on
commit ``a029fe7`` and the hand-off views on commit ``3688233``, each on
three threads. Neither changes the closed design's flow.

Vt-recovery ECO
---------------

``make vt_eco`` (``flow/vt_eco.tcl``) timed run 5's final database at SS, TT
and FF, each corner with the final stage's extracted parasitics, and swapped
cells to a higher-Vt twin in order of TT leakage gain, keeping each swap only
where the timing around the cell kept its margins. It took 32.3 minutes at
about 4.1 GB. The clock network, SRAMs, taps, fillers, decaps and tie cells
were left alone. Every twin has the same size, site, pin shapes and
obstructions, so no wire changed.

.. code-block:: text

   slow    setup WNS   -37.05 ps  TNS    -163.29 ps  10 failing endpoints
   slow    hold  WNS    -4.00 ps  TNS      -4.00 ps  1 failing endpoints
   fast    hold  WNS    -8.86 ps  TNS     -17.64 ps  9 failing endpoints
   Slew, capacitance and fanout violators: 15 (before: 15)
   Regressions against the final database: 0

Of 15,495 candidate swaps, 8,682 were kept: 6,092 LVT to RVT, 1,735 SLVT to
RVT and 855 SLVT to LVT. 4,285 were undone for setup and 787 were not tried
because the cell's slack was already under the margin.

=========================================== ================ ================
Figure, run 5's database                    Before           After the ECO
=========================================== ================ ================
Cell leakage at TT, 25 C (``make leakage``) 142.95 uW        115.73 uW
SRAM leakage (estimate, SRAM model)         773.4 uW         773.4 uW
LVT cells                                   17,243 (27.61%)  12,006 (19.22%)
RVT cells                                   39,702 (63.56%)  47,529 (76.09%)
SLVT cells                                  5,517 (8.83%)    2,927 (4.69%)
Setup WNS at SS, TT, FF                     -37.5, +128.6,   -37.1, +123.2,
                                            +179.4 ps        +175.9 ps
Hold WNS at SS, TT, FF                      -15.2, -12.0,    -4.0, -5.8,
                                            -12.4 ps         -8.9 ps
=========================================== ================ ================

About 57 uW of the 115.73 uW left is in cells that the ECO does not touch: the
1,027 SLVT clock buffers and the 10,475 LVT scan flops.

Sign-off of the ECO database ran in parts with ``signoff/dmu_vt.toml``:
``frozen`` passed (8,682 cells resized, none added, removed or moved, no net
rerouted), ``power`` passed, and ``slack`` and ``electrical`` failed on run 5's
own misses only. The whole sign-off of the ECO database, with routing, DRC
and LVS, has not run.

Hand-off views
--------------

``make handoff HANDOFF_DB=...`` built the views from run 5's final database in
10.5 minutes, one OpenROAD session for each corner (1.6 to 2.0 minutes each)
and each mode. ``make handoff-check`` passed in about 30 seconds:

* abstract: 998 pins agree with the database in name, direction, use, layer
  and place, the size matches, both supplies are on M9;
* SPEF: at SS, TT and FF every net that joins two or more pins or ports has
  parasitics;
* Liberty: each model loads in OpenSTA and the wrapper meets every
  interface's budget at all three corners. The smallest slacks are the
  compensation write inputs' setup at SS (61.2 ps) and ``scan_in[16]`` hold
  at FF (9.6 ps).

The models carry no on-chip variation, since ``write_timing_model`` ignores
the derates. Timed flat with the derates, the same netlist gives sign-off's
figures (setup -37.53 ps, hold -15.17 ps at ``scan_in[16]``), so the models
are optimistic by the derate, as the integration notes say. The SRAMs have a
typical-only view, so every timing figure of the views is an estimate.
