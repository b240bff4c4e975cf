DMU integration notes
=====================

These notes are for you if you place the DMU in the timing controller. The
block is one flat hard macro of 253.26 x 180.90 um with six SRAMs inside. Its
ports and registers are described in the DMU interface description, and its
function in the DMU specification.

``make handoff`` writes the views that you receive into ``build/handoff/``,
from the database named by ``HANDOFF_DB``. By default that is the database of
the Vt-recovery ECO, ``build/flow/vt_eco.odb``, with its GDS beside it.
Release 1.0 is run 10's Vt-recovery ECO database, which ``make signoff``
built from a clean checkout and which passes sign-off, as does the final
database under it; run 10 repeats run 9. The figures in these notes come
from the views that run 10's ``make handoff`` built from it and from run
10's sign-off runs, unless they name an earlier run. The check results of
earlier runs' views follow those of release 1.0 in "Hand-off views".

Clocks
------

``clk`` (841.8 ps) and ``axi_clk`` (1683.6 ps) must come from one source. Every
rising edge of ``axi_clk`` must be aligned at the block's pins with a rising
edge of ``clk``, so ``axi_clk`` rises on every other ``clk`` edge. Paths between
the two are timed as synchronous paths inside the block, so you must not
declare the clocks asynchronous at the chip level.

The edge at the ``axi_clk`` pin may be at most 30 ps before or after the
``clk`` edge that it is aligned with, at every corner and in both modes. The
block's constraints time the paths between the two clocks with that skew, as
30 ps more uncertainty each way. The Liberty models have no arc between the
two clock pins, so your timer cannot check it. Balance the two pins at the
chip level, with the divider's delay counted. Beyond 30 ps a request,
acknowledge or ``core_available`` can be captured in the wrong cycle, and an
access can hang, return wrong data or apply a table write that answered
SLVERR.

Port budgets count from the mean clock arrival at the block's registers. To
use them as given, clock the registers that talk to the block at that mean
arrival, which is the insertion delay below after the edge at the block's
clock pin. The timing models give the earliest and latest register arrival as
their clock tree paths.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean (ps)
     - ``clk`` earliest to latest (ps)
     - ``axi_clk`` mean (ps)
     - ``axi_clk`` earliest to latest (ps)
   * - SS
     - 270.6
     - 226.0 to 326.0
     - 329.1
     - 320.8 to 337.0
   * - TT
     - 213.9
     - 177.2 to 273.0
     - 249.9
     - 243.7 to 255.5
   * - FF
     - 184.5
     - 151.0 to 247.5
     - 207.8
     - 202.8 to 212.0

The means are those of ``dmu_ss.latency``, ``dmu_tt.latency`` and
``dmu_ff.latency``, and the ranges the rising clock tree paths of the
Liberty models. Both are taken without a driver on the clock pins, as the
models are written. Sign-off's clocks check, with the constraints' BUFx4
driver on each clock pin, reads the mean ``clk`` arrival as 310.2, 236.6 and
199.3 ps at SS, TT and FF, and the ``axi_clk`` arrival as 335.6, 254.1 and
210.5 ps, on the final database. The ``clk`` pin presents 20.3 fF, most of
it about 127 um of wire to the root buffer of the clock gates' tree, which
has no buffer at the pin, against 1.4 fF on ``axi_clk``; so the ``clk``
arrival depends more on your clock driver than ``axi_clk``'s does.

At SS the earliest ``clk`` arrival is at the word register of the red
store, beside its SRAMs.

Release 1.1 changes the ``clk`` pin's load. A BUFx16f root buffer stands
at the pin and drives both the register tree's trunk and, through two
repeaters, the clock gates' tree, so the pin presents one buffer input
(about 2.3 fF and a few um of wire) and the register arrival moves with
your clock driver only by that driver's own delay into this load.
``axi_clk`` already has its delay chain's first buffer at its pin.
``make clock-latency`` reads the mean register arrival with the
constraints' BUFx4 and with a BUFx24 on the clock pins. On run 16's final
database, which passes sign-off's run of ``signoff/dmu.toml``, with that
run's parasitics:

.. list-table::
   :header-rows: 1

   * - Driver on the clock pins
     - ``clk`` mean SS / TT / FF (ps)
     - ``axi_clk`` mean SS / TT / FF (ps)
   * - BUFx4 (the constraints')
     - 385.3 / 297.7 / 251.3
     - 392.3 / 296.7 / 245.7
   * - BUFx24
     - 380.0 / 294.4 / 248.8
     - 389.3 / 294.8 / 244.4

A driver from BUFx4 to BUFx24 moves the ``clk`` arrival by 5.3 ps at SS
and the ``axi_clk`` arrival by 3.0 ps, the same for gated and free
registers, since both trees hang on the root buffer. Against release 1.0
the ``clk`` arrival is later by 75.1 ps at SS (sign-off's BUFx4 figure,
310.2 ps then); a timing run of run 14's routed database shows the root
buffer, three delay buffers and four alignment buffers ahead of the
register trunk. The port budgets count from the mean arrival, so they
move with it. At SS the registers' arrivals run from
345.2 to 443.1 ps (``clk``) and 390.6 to 393.8 ps (``axi_clk``), with
BUFx4. Release 1.1's views are built by ``make handoff`` from run 16's
Vt-recovery ECO database, which passes sign-off (``signoff/dmu_vt.toml``),
and ``make handoff-check`` passes on them. They become release 1.1's views
with its release run.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low. ``rst_n`` is sampled by two plain
flops on ``clk``, so you may assert and release it asynchronously. The timing
models give it a setup arc into its synchronizer and no hold arc.

Assert and release ``axi_rst_n`` from a register on ``axi_clk``, within the
840 ps budget of the AXI inputs. AMBA AXI allows a system to assert ARESETn
asynchronously, but this block needs it synchronous, and the timing models give
it setup and hold arcs like the other AXI inputs. ``s_axi_bvalid`` and
``s_axi_rvalid`` are low from the first ``axi_clk`` edge that samples it low.

Reset the decompressor with ``rst_n``, so that it starts again at beat 0 of
line 0. A beat that it keeps valid through the reset is taken after it and
judged against ``fill`` 0, so a beat for any line but 0 or 1 is dropped and
sets DROP, and a beat for line 1 is held, which leaves line 0 unfilled.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles, with ``clk`` and ``axi_clk`` running and the inputs
       driven
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles

Pixel and compensation streams
------------------------------

The timing generator must delay its own syncs by 48 cycles, because the block
returns no syncs. Raise ``pix_in_vsync`` in the vertical blanking, no later
than the first active pixel of line 0. If it rises after that pixel, the next
line start is numbered line 0 again, and every later line of the frame takes
the number and terms of the line above it, or neutral terms where the fill
has been thrown out of step.

The compensation port paces the decompressor by ready alone, and it drops at
once every beat for a line other than the fill line and the line after it.
Send the lines in order from 0 to 2159 and then from 0 again, each from beat
0. After a core reset, start at line 0.
After a frame that ends early (a frame start that does not follow line 2159),
start at line 1 once line 0 has started. ``fill`` becomes 1 at that line start,
and beats for line 1 sent before it are dropped. Line 0 uses neutral terms
unless its bank already holds it.

Port budgets
------------

Each budget is the part of the clock period, in ps, that the chip may use
outside the block. An input may arrive up to its budget after the mean clock
arrival at the block's registers, and an output is valid at least its budget
before the next one. An input may change from the mean arrival on, and an
output holds its value until then, so the earliest budget is 0 ps everywhere.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
   * - Pixel in
     - ``pix_in_*``
     - west
     - ``clk``
     - 340
     -
   * - Pixel out
     - ``pix_out_*``
     - east
     - ``clk``
     -
     - 420
   * - Compensation write
     - ``comp_wr_*``
     - north
     - ``clk``
     - 380
     - 380
   * - Sense entry
     - ``sense_in_*``
     - south
     - ``clk``
     - 460
     -
   * - Sense exit
     - ``sense_out_*``
     - north
     - ``clk``
     -
     - 460
   * - AXI4-Lite
     - ``s_axi_*``
     - west
     - ``axi_clk``
     - 840
     - 840
   * - Scan, functional mode
     - ``scan_in``, ``scan_out``
     - west
     - ``clk``, bit 16 on ``axi_clk``
     - 420
     - 420

In the shift mode (``scan_en`` high, both clocks at 10 ns) the scan ports get
4,000 ps and every other port keeps its functional budget.

Supplies and IR drop
--------------------

The supply pins ``VDD`` and ``VSS`` are on M9, twelve straps each, 1.6 um
wide at a 21.6 um pitch, running north to south from y = 3.231 to 178.749 um.
``VSS`` starts at x = 4.06 um and ``VDD`` at x = 6.16 um. Signals use M2 to M7,
and the abstract blocks M1 to M9 over the whole outline, so you join the block
on its M9 straps and route no signal over it.

The block's own limit is a static drop of 3% a rail, counting 5 mW for each
SRAM. Sign-off's analysis of release 1.0, with ideal supplies at the M9
pins, gave 1.95% on ``VDD`` and 1.38% on ``VSS`` for the Vt-recovery ECO's
database, and 1.96% and 1.38% for the final database under it. The drops of
the chip's grid and the block's add, so if the chip holds each rail to 3%
from its bumps to the cells, its grid may drop at most 1.04% on ``VDD`` and
1.62% on ``VSS`` up to the block's pins.

Spare cells
-----------

The base layers hold 48 spare groups for metal-only fixes, 672 RVT cells in
all (1.38% of the 48,749 synthesized cells). They are placed after global
placement on four rows, at 1/8, 3/8, 5/8 and 7/8 of the core height, in one
column in the control strip, two in each lane's logic, one in each table
strip and one in each half of the sense corridor. Each group contains:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - 2 INVx2, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1
     - logic; the library has no 2:1 multiplexer, and OAI21 with
       A1 = not A, A2 = S and B = NAND2(B, S) gives S ? B : A in one group
   * - BUFx2, BUFx4
     - buffers
   * - 2 DFFHQNx1
     - registers, clock pin and D tied low, off the clock trees and the
       scan chains
   * - TIELOx1, TIEHIx1
     - the group's constant 0 for every spare input, and a spare constant 1

Spares are named ``spare_REGION_N_ROLE``. To use one, clear its
dont_touch, take the inputs that you need off the group's TIELO net
(``spare_REGION_N_low``) and route the new nets on metal only. A fix that
needs a register takes a spare flop off the TIELO net at its clock pin too
and joins that pin to the output of a nearby leaf buffer of the register's
clock tree; the added load and the flop's arrival are then timed again, as
for any metal ECO. Before such a fix, OpenSTA lists the spare flops' 96
clock pins as unclocked in ``check_setup``. ``doc/spare_cells.txt`` lists every
spare with its master and place, written by ``make spare-report``.

North and south pin order
-------------------------

``scripts/pin_order.tcl`` writes the pin order from the database that
``make handoff`` reads. It writes every north and south pin, west to east, with
its layer and x position to ``build/handoff/dmu_pin_order.csv``, and the table
below to ``build/handoff/dmu_pin_order.rst``. This table was written from
release 1.0's Vt-recovery ECO database, and equals the one written from run
5's final database. Pins sit on the track grid of their layer, so the step
between two pins is not constant.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
     - First x (um)
     - Last x (um)
   * - north
     - ``comp_wr_data[0]`` to ``comp_wr_data[255]``
     - M5
     - 256
     - 17.052
     - 110.940
   * - north
     - ``comp_wr_last``
     - M5
     - 1
     - 111.276
     - 111.276
   * - north
     - ``comp_wr_line[0]`` to ``comp_wr_line[11]``
     - M5
     - 12
     - 111.660
     - 115.692
   * - north
     - ``comp_wr_ready``
     - M5
     - 1
     - 116.076
     - 116.076
   * - north
     - ``comp_wr_valid``
     - M5
     - 1
     - 116.460
     - 116.460
   * - north
     - ``sense_out_data[0]`` to ``sense_out_data[255]``
     - M5 and M7
     - 256
     - 149.772
     - 179.536
   * - north
     - ``sense_out_valid``
     - M5
     - 1
     - 179.676
     - 179.676
   * - south
     - ``sense_in_data[0]`` to ``sense_in_data[255]``
     - M5 and M7
     - 256
     - 149.772
     - 179.536
   * - south
     - ``sense_in_valid``
     - M5
     - 1
     - 179.676
     - 179.676

The sense bus alternates M5 and M7, bit 0 on M5. Each ``sense_in_`` pin on the
south edge has its ``sense_out_`` pin on the north edge at the same x and on the
same layer, so the sense receiver and the compensation update engine can line
up with it directly.

Hand-off views
--------------

Run ``make handoff`` to build the views and ``make handoff-check`` to check
them. ``make signoff`` runs the checks too. Each corner and each mode is
written in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and how it is made
     - Check
   * - ``dmu.gds``
     - the GDS of ``HANDOFF_DB``, copied
     - sign-off's DRC and LVS of the same database
   * - ``dmu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: the pins, M1 to M9
       blocked over the outline, ``VDD`` and ``VSS`` on M9
     - ``scripts/check_handoff_lef.tcl``: pin names both ways, directions,
       use, the layer and place of every pin shape, the size, the supplies on
       M9 and the obstructions, all against the database
   * - ``dmu.v``
     - the netlist for simulation and timing, without supply ports and
       without tap, filler and decap cells
     - read by the SPEF check
   * - ``dmu_power.v``
     - the netlist for LVS, with ``VDD`` and ``VSS`` ports and every cell
     - none
   * - ``dmu_ss.spef``, ``dmu_tt.spef``, ``dmu_ff.spef``
     - OpenRCX with the platform's rules, one extraction in each corner's
       session, read back there before the model is written
     - ``scripts/check_handoff_spef.py``: every net of ``dmu.v`` that joins two
       or more pins or ports has parasitics
   * - ``dmu_ss.lib``, ``dmu_tt.lib``, ``dmu_ff.lib``
     - ``write_timing_model`` with only that corner's cell libraries, the SRAM
       view and that corner's SPEF loaded, from ``flow/dmu_model.sdc``, which
       has no ``set_driving_cell``. Functional mode, ``scan_en`` at 0
     - ``scripts/check_handoff_timing.py``: each model loads in OpenSTA and
       times ``tests/handoff/dmu_wrapper.v`` against the budgets above, with
       the drive and load of sign-off's configuration
   * - ``dmu_ss.latency``, ``dmu_tt.latency``, ``dmu_ff.latency``
     - the mean clock arrivals above
     - used by the timing check
   * - ``dmu_func.sdc``, ``dmu_shift.sdc``
     - each mode's constraints written back by ``write_sdc``, with the
       register that each budget counts from resolved to a pin name, so that
       the files stand alone
     - none in ``make handoff-check``, see below
   * - ``dmu_pin_order.csv``, ``dmu_pin_order.rst``
     - the pin order above
     - none

Use ``dmu.v`` with the SPEF of a corner and ``dmu_func.sdc`` or
``dmu_shift.sdc`` to time the block flat, and the Liberty models to time the
chip with the block as one cell. In the chip's SDC, keep the block's
exceptions on the resets and its case analysis of ``scan_en``, and replace its
port delays with the chip's own paths.

In run 10 the views took 10.1 minutes, one session after another: 1.6
to 1.8 minutes for each corner, 0.4 minutes for the abstract and netlists,
and 2.4 and 2.3 minutes for the two modes' constraints, after the GDS copy.

Check results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views were built from the Vt-recovery ECO's database of run 10, which
passes sign-off (``signoff/dmu_vt.toml``), by ``make handoff`` in run 10's
``make signoff``, and checked by ``make handoff-check`` there, which passed.
Run 9's views gave the same figures. The abstract
check passed with 998 pins, the size of the die and both supplies on M9, 12
shapes each; the SPEF check passed at every corner, with parasitics for all
60,743 nets that join two or more pins or ports.

The timing check of run 10 also put the port driver on the clock pins,
while the budgets count from the latency file's mean arrival after the edge
at the pins. The driver delayed the edge, so every output read tighter and
every input looser than the budgets mean, by the driver's delay into the
``clk`` pin's 20.3 fF: in run 10 the sense exit's setup at SS read +1.3 ps,
36.6 ps less than below. The check now drives the data inputs only.
``make handoff-check`` at commit ``30eeaf4``, on run 10's build and views
(no stage rebuilt), passed all three checks with the same abstract and SPEF
figures, and the corrected timing check passed at every interface at SS
and FF, and reported TT. Setup and hold in the models, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - pixel in
     - 185.4
     - 173.1
     - 348.3
     - 74.2
   * - pixel out
     - 174.5
     - 123.1
     - 279.8
     - 57.4
   * - compensation write in
     - 86.2
     - 88.2
     - 256.7
     - 37.2
   * - compensation write out
     - 221.3
     - 204.3
     - 318.5
     - 108.2
   * - sense in
     - 67.5
     - 96.1
     - 216.3
     - 44.5
   * - sense out
     - 37.9
     - 117.8
     - 189.5
     - 48.2
   * - axi in
     - 326.1
     - 114.1
     - 585.6
     - 51.5
   * - axi out
     - 609.3
     - 111.2
     - 719.3
     - 49.2
   * - scan in, bits 0 to 15
     - 92.0
     - 94.8
     - 263.2
     - 50.6
   * - scan out, bits 0 to 15
     - 135.4
     - 101.6
     - 237.7
     - 51.9
   * - scan in, bit 16
     - 1124.7
     - 49.8
     - 1173.3
     - 30.3
   * - scan out, bit 16
     - 1059.1
     - 161.8
     - 1136.4
     - 89.8

The thinnest figures are the sense exit's setup at SS, +37.9 ps, and the
hold of ``scan_in[16]`` at FF, +30.3 ps. The models carry no on-chip
variation (below): sign-off, with 5% on cells and nets, gives the sense
exit +29.0 ps of setup at SS. Leave margin at the sense interface or time
the block flat.

``make handoff-check`` does not read the mode constraints. ``dmu_func.sdc``
was read once by hand in OpenSTA (``sta``) on ``dmu.v``, with the libraries
and the SPEF of SS and then of FF: first as written, with the derates that
it carries, then with every derate set to 1.0. ``dmu_shift.sdc`` was not
read. In ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - As written
     - Derates at 1.0
     - Sign-off, Vt-recovery ECO's database
   * - setup WNS at SS
     - +3.46, input ``sense_in_data[246]``
     - +47.68
     - +4.5, inside the block
   * - hold WNS at SS
     - +10.57, from ``scan_in[16]``
     - +27.49
     - +10.6, from ``scan_in[16]``
   * - hold WNS at FF
     - +1.93
     - +6.81
     - +1.9
   * - setup of ``sense_out_data[228]`` at SS
     - +34.36
     - +49.71
     - +29.0
   * - hold of ``scan_in[16]`` at SS
     - +10.57
     - +47.71
     - +10.6 (the SS model: +49.8, no variation)

The written constraints count each ``clk`` budget from the clock pin of one
register, ``u_config.u_tables_green.g_recip[10].u_recip.data_out[18]``, in
place of the mean clock arrival that sign-off computes, so their input and
output slacks differ from sign-off's by a few ps to tens of ps, as at
``sense_out_data[228]``. The internal paths give sign-off's figures.

Earlier views: run 6
~~~~~~~~~~~~~~~~~~~~

The views were built from the Vt-recovery ECO's database of run 6, after
run 6's timing ECO. That database is not signed off: its port-register skew
and clock slew at four pins miss, and two DRC rules fail at the power grid's
stacked vias, while its timing, routing, LVS and electrical checks pass.
The abstract check passed with 998 pins and the two supplies on M9, 12
shapes each. The SPEF check passed at every corner, and each SPEF gives
parasitics for all 65,267 nets that join two or more pins or ports. Of the 53
nets without them, ten are the unread inputs that the sign-off configuration
lists (``pix_in_hsync``, address bits 1:0 and five ``s_axi_wdata`` bits), and
43 are outputs of clock buffers that drive nothing.

The timing check passed at every corner. Setup and hold are judged at SS and
FF and reported at TT. The worst slack of each interface, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Pixel in
     - 260.9
     - 77.1
     - 387.7
     - 31.9
   * - Pixel out
     - 162.0
     - 134.5
     - 274.3
     - 63.4
   * - Compensation write in
     - 97.0
     - 58.8
     - 245.4
     - 25.8
   * - Compensation write out
     - 97.2
     - 326.6
     - 240.9
     - 185.5
   * - Sense entry
     - 107.5
     - 65.2
     - 220.4
     - 29.7
   * - Sense exit
     - 0.9
     - 141.6
     - 171.2
     - 59.6
   * - AXI in
     - 464.8
     - 73.5
     - 653.8
     - 28.8
   * - AXI out
     - 610.5
     - 114.8
     - 720.0
     - 51.2
   * - Scan in, bits 0 to 15
     - 189.2
     - 44.6
     - 307.1
     - 26.1
   * - Scan out, bits 0 to 15
     - 113.9
     - 160.7
     - 223.2
     - 73.2
   * - Scan in, bit 16
     - 1112.4
     - 57.9
     - 1165.5
     - 36.2
   * - Scan out, bit 16
     - 1025.5
     - 192.5
     - 1110.7
     - 115.2

The sense exit's setup at SS has 0.9 ps left. The views carry no on-chip
variation (see below), so at the top this interface needs the margin that
you add to the models' arcs.

The mode constraints were read once by hand in OpenSTA on ``dmu.v`` with the SS
libraries and ``dmu_ss.spef``. With ``dmu_func.sdc`` they gave sign-off's
figures for run 5 at SS: setup WNS -37.53 ps and TNS -168.83 ps, and hold
-15.17 ps from ``scan_in[16]``. A second session with the derates set to 1.0
gave the worst slack of each interface within 27 ps of the SS model. Most of
that gap comes from the register that the written constraints count the
``clk`` budgets from, whose clock arrives 22 ps after the mean at SS.
``dmu_shift.sdc`` read in the same way, but OpenSTA passes no clock through a
clock gate whose scan enable is held at 1, so it left 6,912 endpoints untimed,
those that the registers behind the gates capture or feed. Sign-off times
them.

Earlier views: run 8
~~~~~~~~~~~~~~~~~~~~

The views were also built from the Vt-recovery ECO's database of run 8, whose
final database misses setup by 25.9 ps at four internal endpoints and the
port-register skew, and checked in the same way (``make handoff
handoff-check`` with ``HANDOFF_DB`` set to that database, 10 minutes for the
views on four threads). The abstract check passed with 998 pins and both
supplies on M9, 12 shapes each, and the SPEF check at every corner, with
parasitics for all 60,791 nets that join two or more pins or ports. The
timing check failed at one interface: the sense exit's setup at SS is
-22.9 ps in the model (run 6: +0.9 ps). Its hold at SS is 155.0 ps, and at
FF its setup and hold are 148.8 and 66.7 ps. Run 8's sense exit registers
are its latest port registers, up to 62.8 ps after the mean clock arrival
at SS, and the output budget counts from that mean. Every other interface
passed at SS and FF, with hold of at least 22.9 ps (compensation write in,
at FF).

What the views rest on
----------------------

* The SRAMs have only a typical timing view, used at every corner, so every
  timing figure of these views is an estimate.
* The Liberty models carry no on-chip variation, because
  ``write_timing_model`` ignores the SDC's derates (it wrote the same arcs with
  and without them). Sign-off times with 5% on cells and nets and 10% on the
  SRAMs. On release 1.0 the flat netlist shows the hold of ``scan_in[16]``
  at SS as +47.7 ps without the derates, close to the SS model's +49.8 ps,
  and as +10.6 ps with them. Add your own margin to the models' arcs, or
  time the block flat.
* The input arcs of the models are single values, taken with no driver on
  the port, and the models cover the functional mode only.
* ASAP7 has one set of extraction rules, so the three SPEF files carry the
  same parasitics. Only the cell libraries differ between the corners.
* Release 1.0's Vt-recovery ECO database, from which the views are written,
  passes sign-off at SS, TT and FF. The views themselves are checked only
  by ``make handoff-check`` and the reading of the constraints above.
