DMU verification
================

The reference model in ``model/dmu_model.py`` follows the DMU specification
cycle for cycle. ``model/make_cases.py`` writes one set of golden vectors for
each run of the testbench into ``tests/cases/``. The testbench ``tb/dmu_tb.sv``
replays each set, checks every output pixel and ``comp_wr_ready`` in every
cycle, and checks each AXI response and read datum. It is written from the
specification and does not look inside the design.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - What it covers
   * - workload
     - 32,124
     - six full 4,400-cycle lines with terms, tables loaded in blanking, bank
       refills with new data, and the figures ``pixels_per_cycle`` and
       ``latency_cycles``
   * - fill
     - 38,188
     - the decompressor starting in blanking, mid-frame and one line late, a
       short line, a misplaced ``comp_wr_last``, and the change of ``fill``
       that wins over a completing beat
   * - edges
     - 30,131
     - beat 719 handled from 6 cycles before to 4 cycles after the end of a
       line, and at the end of a one-cycle blank, so that the next line start
       reads the bank one edge after the beat completes it
   * - window
     - 31,112
     - table writes at every offset from 4 to 12 and at 16 cycles before both
       edges of the vertical-blanking window, and a new value inside it
   * - axi
     - 18,628
     - read-back of every register, unmapped and read-only addresses, short
       strobes, write-one-to-clear, back-to-back accesses from both ``clk``
       phases, and write before read
   * - resets
     - 19,090
     - each reset alone and both together, a core reset in mid-line, an AXI
       reset first sampled at each of the 12 ``axi_clk`` edges after the one
       that takes a table write, and an access in the first cycle after each
       reset
   * - reset_sweep
     - 32,989
     - a core reset at each cycle of a beat burst and of a table write
   * - arith
     - 32,432
     - extreme values of every lane step and segment widths from 1 to 8,191
   * - random
     - 48,581
     - empty slots, a frame start in mid-line, a bypass frame, and a line
       count that wraps past 2159
   * - reset_write
     - 90,186
     - a core reset whose ``rst_n`` falls at each of 17 cycles, from 2 before
       to 14 after a table write is issued, in four passes: the write in
       either ``axi_clk`` phase, with the address channel 3 cycles late, and
       with the data channel 2 cycles late. The writes go in turn to knots,
       taps, reciprocals and thresholds of every color. After each reset the
       entry is read back, and it must hold the new value exactly when the
       write answered OKAY. STATUS must read 0, and a line with terms at the
       end shows that every entry was restored
   * - enable_change
     - 62,224
     - CTRL writes in mid-line that would turn the correction off, on, or to
       neutral terms, which must be refused and change no pixel, and a core
       reset in mid-line whose reset edge handles columns 63 to 80 (every
       term index, on both sides of a word fetch), the line start, the last
       pixel or the first blank, with the correction on, with neutral terms
       and with it off
   * - axi_reset
     - 2,758
     - an AXI reset of 10 ``axi_clk`` cycles while a read response of INFO,
       and then the response of a CTRL write in the window, waits on a low
       ready. Each access is issued in either ``clk`` cycle of an ``axi_clk``
       cycle, and ``axi_rst_n`` is first sampled low 24 ``axi_clk`` edges
       after the edge that takes the access. After each reset INFO or CTRL is
       read at once, and each CTRL write must stand

In every run the bench also requires ``s_axi_rvalid`` and ``s_axi_bvalid`` to
be low after each ``axi_clk`` edge that samples ``axi_rst_n`` low, from the
first such edge on (AMBA AXI protocol specification, Reset), and ``axi_reset``
first checks that the response is up when ``axi_rst_n`` falls. On the AXI
slave of commit ``aab1720`` the run fails in Icarus at the first edge of the
power-up reset (``s_axi_rvalid`` unknown), and in Verilator at cycle 1,248,
the first edge of the reset that meets the read response (``s_axi_rvalid``
high). A copy of the run with only the write cases fails there on
``s_axi_bvalid``, and the run ``resets`` fails at cycle 11,812 on
``s_axi_bvalid``, which rises at the second edge of that reset. On the RTL of
commit ``b7a1fbd`` every run passes in Verilator and in Icarus.

Because ``axi_rst_n`` is synchronous to ``axi_clk``, the vectors change it only
at the start of an even cycle, right after an ``axi_clk`` edge, and
``model/make_cases.py`` stops with an error on any other change. The bench
fails a run in which ``axi_rst_n`` changes in an odd cycle, about 1,050 ps after
an ``axi_clk`` edge and outside the AXI input budget. That check was seen to
fail in ``axi_reset`` with the fall of its first held-response reset moved from
cycle 1,246 to cycle 1,245, and in every run with the vectors of commit
``ca1f639``, whose power-up reset is released in cycle 15.

The bench's AXI master still changes the other AXI inputs (valid, ready,
address, data and strobes) in odd cycles too, for example in the ``axi`` run's
accesses from both ``clk`` phases. That is also about 1,050 ps after an
``axi_clk`` edge, outside the 840 ps input budget, and no check refuses it. In
a zero-delay RTL simulation such a change acts as one made right after the
edge, so no run's outcome depends on it, but those runs do not drive the AXI
inputs as the integration notes allow.

The twelve runs take about 13 s together on the RTL in Verilator, not
counting the build. The model's self-test checks the reciprocal formula
against exact rounding for all 33,550,336 pairs of segment width and offset.

Coverage and mutants
--------------------

``signoff run signoff/dmu.toml --only lock,design,bench,coverage,mutants``
passed coverage and mutants on commit ``fd65ce1``, again on commit
``3247431``, whose stores register the read request, and again on commit
``321404a``, whose stores also register the write request. On commit
``633c6ab``, which adds the runs ``reset_write`` and ``enable_change`` and
keeps each store's request registers apart in synthesis, it gave these
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_pixels_per_cycle``
     - 1.0
   * - ``bench_latency_cycles``
     - 48
   * - Lines covered
     - 99.07% (427 of 431)
   * - Branches covered
     - 98.77% (160 of 162)
   * - Mutants caught, all modules
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20

On commit ``21f713b``, whose vectors change ``axi_rst_n`` only right after an
``axi_clk`` edge, the same command passed every check it ran, with 99.08% of
lines (431 of 435), 98.84% of branches (170 of 172) and again 29 of 30 and 19
of 20 mutants caught.

The same two mutants survived every run:

* ``u_red.u_store.bank1_write`` stuck at 1 at the macro's ``we_in``. Every read
  of that bank then also writes the stale write-data register into the word
  it reads. The macro returns the old word on a read, and a bank is always
  refilled before any of its words is read again, because every change of the
  fill line clears the bank's complete bit. No input sequence shows it at the
  ports.
* ``u_config.capture`` stuck at 1 as the load enable of ``command_write``. The
  AXI side holds the request's direction for as long as the request is high,
  so the register takes the same value on every load while it is used.

Neither can be shown at the ports, so no test catches them. They stand here as
survivors.

Write data proof
----------------

The fill port's write data register ``u_write_data`` loads at the edge that
handles a written beat, and the macros take the data two edges later, after
each store's write request register and the macro's input register. No
second register holds the data, because the port takes at most one beat
every two cycles. ``make formal`` proves with SymbiYosys that this is enough.
The proof builds the fill port and three stores from the RTL with the
project's clock gate model, leaves every input free, starts in a core reset,
and replaces each SRAM with a stand-in that returns any data. It proves two
assertions for every reachable state:

* the write data register holds the same value in the two cycles after a
  write request;
* every macro write sees the same data as in the cycle before.

The ``prove`` task (abc pdr) passed on the RTL of commit ``321404a`` in
110 s. The ``cover`` task reached a write at each of the six macros within
five steps, so the assertions are not vacuous.

Gaps
----

These are known weaknesses of the bench. Each is a place where the bench
accepts more than the specification allows.

* The specification fixes no AXI latency, so a write issued while the window
  opens or closes may be answered either way. The bench then requires only
  that STATUS.REFUSED and the pixels agree with the response, and writes the
  same value in those cases. A window that opens one blank cycle early passes
  the bench. For the same reason no run changes CTRL at the last edge of the
  window, where the change would meet the first pixel of a line.
* The rule that a flag set at the same edge as a write of one to it stays set
  is not tested, for the same reason.
* A table write that meets a core reset may be answered either way at every
  offset, and the bench checks only that the read-back agrees with the
  response. A slave that refused every write near a reset would pass.
* The bench cannot see inside the design, so it does not assert that no macro
  sees a read and a write in the same cycle. The model accesses the macros two
  edges after each request, as the RTL does, and stops with an error if any
  stimulus would cause one. A collision in the design would show as wrong
  codes. No proof covers this ordering.
* At a core-reset edge the RTL can still issue a macro read and a write,
  while the model issues neither. By the fill rules the two cannot meet one
  bank, but no check shows it.
* The four-state run drives blanking only, so its check of the output codes
  shows only that the output select is known.

Bad inputs for the bench runs
-----------------------------

The runs ``reset_write`` and ``enable_change``, and the comparison of the
pixel handled at a reset edge, were each seen to fail once on a bad input. Each
bad input was a copy of the repository in the build folder with one change,
run with ``signoff run signoff/dmu.toml --only bench``. The copies are not
kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the AXI slave answers SLVERR whenever the core is blocked, even with the
       acknowledge up (``answered`` also needs ``core_available``)
     - ``reset_write`` fails at the write to 0xC2C issued in cycle 14,568 with
       ``rst_n`` low 6 cycles later, where the core acts at the edge at which
       ``r0`` rises. The write answers SLVERR, and the read-back holds the new
       value. ``reset_sweep`` fails the same way
   * - the lanes' bypass input also set by the logic reset, so the pixel
       handled at the reset edge bypasses
     - ``enable_change`` fails in cycle 16,559 (red 3 in place of 116) and
       ``resets`` in cycle 8,512
   * - CTRL written by every CTRL write that the core acts on, in or out of the
       window
     - ``enable_change`` fails in cycle 5,616, where the mid-line write of 0
       lets the input code 428 through in place of 258
   * - the model hands the pixel at a reset edge the bypass, as a select after
       the reset would, with the vectors written again from it
     - ``enable_change`` fails in cycle 16,559 (red 116 in place of 3) and
       ``resets`` in cycle 8,512

The project's own checks
------------------------

Each of the project's own checks was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - a copy of the placed database with the upper green bank turned to R0
     - fails "green orientation" and "green stack", exit status 2
   * - ``scripts/check_floorplan.tcl``
     - the placed database of run 2, whose die is 251.73 x 182.12 um
     - fails "aspect" at 1.3822 and "core unchanged", exit status 2
   * - ``scripts/check_layout.tcl``
     - a copy of the tree database of run 2 with 13,983 RVT cells swapped to
       SLVT and 11,609 to LVT
     - fails "slvt share" at 30.00%, and with ``VT_RECOVERY=1`` also "rvt
       share" at 25.00%, exit status 2
   * - ``scripts/check_layout.tcl``
     - a copy of the same database with the die widened to 270 um
     - fails "die aspect" at 1.4825, exit status 2
   * - ``scripts/leakage.tcl``
     - an SS library in place of a TT one, a missing TT library, and a
       truncated database
     - stops with an error and writes no report, exit status 2
   * - ``scripts/clock_slew.tcl``
     - a parasitics folder with no SPEF file (``make clock-slew``)
     - stops with an error in each mode at SS, TT and FF and writes no
       report, exit status 2
   * - ``scripts/clock_slew.tcl``
     - run 12's routed database and its extraction (the ECO stage's
       ``eco_routed.spef``, for all three corners) with a copy of the flow
       whose two mode constraints limit clock paths to 40 ps
       (``make clock-slew``)
     - fails in both modes at SS, TT and FF: 691, 123 and 84 pins over
       40 ps, exit status 2
   * - ``scripts/crossing_slack.tcl``
     - a parasitics folder with no SPEF file (``make crossing-slack``)
     - stops with an error and writes no report, exit status 2
   * - ``scripts/crossing_slack.tcl``
     - run 15's placed database, which has no clock tree, with a copy of
       the script that estimates placement parasitics in place of reading a
       SPEF file
     - fails in both modes at SS (setup -9,271.3 ps from ``clk`` to
       ``axi_clk`` in the functional mode), exit status 2
   * - ``flow/check_sdc.tcl`` (``check_setup``)
     - a copy of run 12's placed database with the 96 spare flop clock pins
       tied low and one scan flop's clock pin moved onto a new, undriven net
     - fails "check_setup" at that flop's clock pin; the copy with the spare
       clocks tied alone passes, exit status 2 and 0
   * - ``scripts/four_state.py``
     - ``--reset-cycles 10``
     - ``pix_out_valid`` and ``pix_out_de`` unknown in 31 of 100 cycles, 10
       passed and 2 failed, exit status 1
   * - ``scripts/four_state.py``
     - a copy of the fill port whose holding register loses its reset
     - ``comp_wr_ready`` unknown in 94 of 100 cycles, exit status 1
   * - ``scripts/scan_shift.py``
     - a netlist with two links of chain 12 swapped and one flop of chain 5
       bypassed
     - chains 5 and 12 fail, 15 passed and 2 failed, exit status 1
   * - ``model/selftest.py``
     - the reciprocal shift one smaller
     - 63 of the 33.5 million cases wrong, ``SELFTEST FAIL``, exit status 1
   * - ``tests/formal/write_hold.sby``
     - a copy of the fill port whose ``comp_wr_ready`` stays high while a beat
       is held, so that it can write a beat every cycle
     - both assertions fail at step 11, at red bank 0's stand-in and in the
       proof's top, ``DONE (FAIL, rc=2)``
   * - ``scripts/check_handoff_lef.tcl``
     - a copy of run 5's abstract with ``comp_wr_data[7]`` on M7 and
       ``comp_wr_ready`` as an input
     - fails "directions" and "shapes", one pin each, exit status 2
   * - ``scripts/check_handoff_lef.tcl``
     - a copy of the same abstract 0.27 um taller and without
       ``sense_in_valid``
     - fails "size" and "names missing", exit status 2
   * - ``scripts/check_handoff_timing.py``
     - run 5's SS model with the setup arc of ``comp_wr_data[0]`` 400 ps
       longer, and its FF model cut in half
     - fails the compensation write input at SS (setup -101.0 ps) and the
       load at FF (a syntax error), exit status 1
   * - ``scripts/check_handoff_timing.py``, as corrected to drive the data
       inputs only
     - run 10's SS model with the rising arc of ``sense_out_valid`` 250 ps
       longer
     - fails the sense exit at SS (setup -58.2 ps), exit status 1
   * - ``scripts/check_handoff_spef.py``
     - run 5's SS SPEF without the parasitics of one net
     - fails at SS with net ``_00499_`` missing, exit status 1

On the released design all of them pass in run 10's ``make signoff``
(commit ``76803d4``, a clean checkout): the floorplan check on the placed
database (17 of 17 chains reach their scan_out), the Vt mix and outline
check on the final database (SLVT 10.28% of 58,835 cells, die aspect
1.4000) and on the Vt-recovery ECO's database (SLVT 5.69%, RVT 73.53%), the
TT leakage report on both, the four-state run with 12 of 12 outputs known
after the minimum reset (the shortest passing core reset was 47 cycles, on
the RTL of commit ``321404a``), the write data proof, the scan shift run with 17 of
17 chains on the final netlist, and the three hand-off checks on the views
that ``make handoff`` built from the Vt-recovery ECO's database, with the
results given in the DMU integration notes (Hand-off views). The Liberty
model check was corrected after that run (it drove the clock pins as well
as the data inputs). ``make handoff-check`` at commit ``30eeaf4`` on run
10's build passed with it, and so did run 11's ``make signoff`` from a
clean checkout of ``a9b4e9d``, which repeats run 10.

The registers' clock skew at the ports, their clock slew and the clock
arrivals are measured by sign-off's clocks check, so the project writes no
script of its own for them. Both modes' constraints also limit every
clock-path pin to 70 ps (``set_max_transition -clock_path``), and
``make clock-slew`` (``scripts/clock_slew.tcl``) measures that limit
itself: it walks each clock from its port through buffers and clock gates,
reads the slew at every pin that it reaches (tree buffers, clock gates,
SRAM and register clock pins) in both modes at SS, TT and FF on sign-off's
parasitics, and fails where one pin is over the limit that the mode's
constraints set. ``make signoff`` runs it on the final and the Vt-recovery
ECO databases.

The paths between ``clk`` and ``axi_clk`` are timed by sign-off with the
constraints' 30 ps of pin skew, but sign-off reports no slack of its own for
them. ``make crossing-slack`` (``scripts/crossing_slack.tcl``) gives the worst
setup and hold slack each way, with the number of endpoints, in both modes at
SS, TT and FF on sign-off's parasitics, and fails on a negative slack.
``make signoff`` runs it on the final and the Vt-recovery ECO databases.
