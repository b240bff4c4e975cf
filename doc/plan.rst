DMU specification
=================

The DMU is the demura engine of the timing controller of a 4K 120 Hz OLED
monitor. It takes one pixel each core cycle, corrects each subpixel for the
mobility and threshold of its drive transistor, and returns three
source-driver codes exactly 48 core cycles later. The block is one flat level
named ``dmu`` in ASAP7, with six ``fakeram7_256x256`` SRAMs and about 50,000
standard cells, closed at 1.188 GHz.

This document is the specification. The ports, registers and the outcome of
every conflict are listed in the interface description (DMU interface), and
the reference model in ``model/`` follows this text bit for bit.

Clocks and modes
----------------

========== =================================== ==============================
Name       Kind                                Value
========== =================================== ==============================
clk        core clock                          841.8 ps (1.188 GHz)
axi_clk    AXI4-Lite clock                     1683.6 ps (594 MHz)
rst_n      core reset, active low              synchronized on ``clk``
axi_rst_n  AXI reset, active low               synchronous to ``axi_clk``
func       mode                                both clocks at speed
shift      mode                                ``scan_en`` high, 10 ns clocks
========== =================================== ==============================

Both clocks come from one source outside the block. Every rising edge of
``axi_clk`` is aligned with a rising edge of ``clk``, so paths between the two
domains are timed as synchronous paths, with the pin skew that the DMU
integration notes allow (Clocks), and no synchronizer is used between them. All configuration state, the tables included, is held on ``clk``. Only
the AXI4-Lite protocol state is on ``axi_clk``.

No flop has an asynchronous reset, because the ASAP7 scan flop has none. Each
reset input is sampled by two plain flops in its own domain, and the result is
used as a synchronous reset.

Data path
---------

Each of the three color lanes computes, for its color, the pixel's 10-bit code
``c`` and the subpixel's compensation term (mobility code ``m``, 8 bits
unsigned, and offset ``o``, 8 bits two's complement):

1. Inverse gamma. ``GAMMA_KNOTS`` (``K``) knots ``g[0..K-1]`` of 16 bits
   split the codes into ``K-1`` segments of ``W = 1024/(K-1)`` codes. With
   ``s = c / W`` and ``f = c mod W``::

     I = g[s] + floor((g[s+1] - g[s]) * f / W)

   The difference is signed and the division rounds toward minus infinity, so
   ``I`` always lies between the two knots and fits in 16 bits. ``K`` is 17,
   33 or 65. The knots are stored already scaled by the color's drive
   constant.

2. Mobility divide, a truncating division to a 24-bit quotient::

     q = floor(I * 2^15 / (128 + m))

   The largest quotient (``I`` = 65535, ``m`` = 0) is 16,776,960, so ``q``
   never saturates.

   The divider is a radix-4 restoring divider: each stage makes three trial
   subtractions side by side and keeps the two quotient bits that two
   restoring steps in series would give.

3. Square root, ``v = floor(sqrt(q))``, 12 bits, in mV, by a restoring digit
   recurrence built the same way, two result bits a stage.

4. Threshold. ``u = v + vth + 4*o``, where ``vth`` is the color's 13-bit
   nominal threshold. ``u`` is saturated to 0 .. 8191.

5. Voltage to code. The 17 taps ``t[0..16]`` (13 bits) are the source
   driver's voltages at codes 0, 64, .., 1024. The result is computed in this
   order:

   * if ``u < t[0]``, the code is 0;
   * else if ``u >= t[16]``, the code is 1023;
   * else ``k`` is the number of taps ``t[1..15]`` that are at most ``u``,
     ``e = max(u - t[k], 0)``, and::

       code = min(64*k + ((e * M[k] + R[k]) >> S[k]), 1023)

     where ``M[k]`` (22 bits) and ``S[k]`` (5 bits) are the stored reciprocal
     of segment ``k``, ``R[k] = 2^(S[k]-1)`` for ``S[k] > 0`` and 0 for
     ``S[k] = 0``. The sum is formed at full width before the clamp.

   Software writes, for ``d = t[k+1] - t[k] >= 1``::

     S[k] = bitlength(d) + 14
     M[k] = ceil(2^(S[k]+6) / d)

   With these values the offset equals ``floor(64*e/d + 1/2)`` exactly for
   every ``d`` from 1 to 8191 and every ``e`` from 0 to ``d-1``. The model's
   self-test checks all of these 33.5 million cases. So the code rounds to
   nearest and never falls as ``u`` rises within a segment or across a tap.

   Taps need not rise. Where they don't, the three rules above still give the
   result: ``k`` is a count, not a search, and ``e`` is clamped at 0.

When the pixel's bypass bit is set, the input code passes through the same 48
stages unchanged. When ``pix_in_de`` is low the output codes are 0.

Neutral terms are ``m`` = 128 and ``o`` = 0. With them ``q = 128*I``.

Stage plan
----------

Every register stage below advances on every ``clk`` edge. There is no stall.
A pixel sampled at the input port at edge ``n`` is on the output port after
edge ``n+47`` and is sampled downstream at edge ``n+48``.

============================================ ======= ========================
Section                                      Stages  Registered after edge
============================================ ======= ========================
Input register                               1       n
Transport to the lanes                       1       n+1
Inverse gamma, knot select and interpolation 4       n+2 .. n+5
Divider, two quotient bits a stage           12      n+6 .. n+17
Square root, two result bits a stage         6       n+18 .. n+23
Threshold sum and saturation                 1       n+24
Segment search                               2       n+25, n+26
Reciprocal multiply and rounding             3       n+27 .. n+29
Code assembly and clamp                      1       n+30
Padding delay on the 32-bit lane output      15      n+31 .. n+45
Transport and output register                2       n+46, n+47
============================================ ======= ========================

The sum is 48. The compensation term of a pixel is registered after edge
``n+5`` by the term select, ready for the divider.

Timing tracker
--------------

The tracker looks at the input register, so it handles the pixel sampled at
edge ``n`` at edge ``n+1``. A cycle with ``pix_in_valid`` low is an empty slot
that changes no tracker state. For valid cycles, with ``de_prev`` and
``vsync_prev`` the values of the previous valid cycle (0 after reset):

* line start: ``de`` high and ``de_prev`` low;
* line end: ``de`` low and ``de_prev`` high;
* frame start: ``vsync`` high and ``vsync_prev`` low.

``pix_in_hsync`` is carried by the port but not used. The line count runs
0 .. 2159, with ``next(y) = 0`` for ``y = 2159`` and ``y+1`` otherwise. The
tracker keeps:

=========== ======================================================= ===========
State       Update                                                  After reset
=========== ======================================================= ===========
``synced``  set at a frame start                                    0
``restart`` set at a frame start, cleared at the next line start    0
``disp``    at a line start: 0 if ``restart``, else ``next(disp)``  2159
``fill``    while ``synced``: at a line start, ``next(disp)`` of    0
            the new ``disp``; at a line end, ``next(next(disp))``
``x``       at a line start 0, then +1 at each valid pixel with     0
            ``de`` high, saturating at 4095
``vblank``  see Configuration                                       0
=========== ======================================================= ===========

A frame start is handled before a line start or a line end in the same valid
cycle, so such a line start begins line 0, and such a line end already sees
``synced`` set. A pixel's column is ``x`` as it stands for that pixel: 0
for the pixel that starts the line. The pixel's bypass bit is the inverse of
``CTRL.ENABLE`` as it stands before the edge that handles the pixel.

Compensation store
------------------

Each color has two SRAMs. Line ``y`` is always held in bank ``y mod 2``. A term
is 16 bits, ``m`` in bits 7:0 and ``o`` in bits 15:8. Subpixel ``x`` is word
``x >> 4``, bits ``16*(x mod 16) +: 16``. Words 240 to 255 are never used.

Each bank has a line number and a complete bit. A bank is complete when it has
received all 720 beats of its line in order, so that all three colors' banks
of that parity hold the line.

Fill port
~~~~~~~~~

The port holds one beat. ``comp_wr_ready`` is a register output: it is high
when the holding register is empty and the core is out of reset, and it falls
in the cycle after a beat is taken. A beat is taken at an edge where
``comp_wr_valid`` and ``comp_wr_ready`` are both high. So the port takes at
most one beat every two cycles, 1,440 cycles for a line's 720 beats, against a
4,400-cycle line.

At each edge where the holding register is full, the held beat is handled
against ``fill`` and the beat counter ``count`` of the fill line, as they
stood before the edge:

* line = ``fill``, ``count`` < 720 and ``comp_wr_last`` equal to
  (``count`` = 719): the beat is written to word ``count mod 240`` of color
  ``count / 240`` in bank ``fill mod 2``, and ``count`` rises by one. At
  ``count`` = 719 the bank is marked complete with line ``fill``;
* line = ``fill`` otherwise (a misplaced ``last``, or a beat after the line
  is complete): the beat is dropped, the drop flag is set, and ``count`` is
  set to 720 without completing the bank, so a line that is not yet complete
  never completes, and a complete line stays complete;
* line = ``next(fill)``: the beat stays held, with ready low, until ``fill``
  moves on to it;
* any other line: the beat is dropped and the drop flag is set.

When ``fill`` changes to another value, ``count`` becomes 0 and the bank
``fill mod 2`` takes the new line number and loses its complete bit. If a
beat completes that same bank at the same edge, the change wins.

Before the first frame start after a reset ``fill`` is 0, so the decompressor
can fill line 0 during the first vertical blanking.

A written beat reaches the SRAM two edges after it is handled. The handling
edge loads the shared write-data register and each store's write request
register, the next edge loads the macro's input register, and the macro
writes at the edge after that. The request register splits the path from the
fill port's write decision to the macros' input registers, which crosses the
die. Because the port takes at most one beat every two cycles, the
write-data register loads at most every second edge and still holds a beat
when the macro writes it.

Reading the terms
~~~~~~~~~~~~~~~~~

At a line start the tracker decides whether the line uses its stored terms.
It does when all of these hold, as they stood before the edge that handles
the line start: ``synced`` (after the frame start, if any, handled at the same
edge), ``CTRL.ENABLE`` set, ``CTRL.TERMS_OFF`` clear, and bank ``disp mod 2``
of the new ``disp`` holds line ``disp`` and is complete. Otherwise the whole
line uses neutral terms. If only the last condition fails, the underrun flag
is set.

Within a line that uses its terms, the pixel at column ``x`` with ``x`` a
multiple of 16 and below 3,840 reads word ``x >> 4`` of each color's bank.
The read is requested at the edge that handles the pixel, where the store's
request register takes it. The macro's input register loads at the next edge,
the macro reads at the edge after, and the word register loads at the edge
after that. One stage then selects the term from the word, at edge ``n+5`` as
in the stage plan. The request register splits the path from the tracker to
the macros' input registers, which crosses the die. The word register loads only in the
cycle after a read, because the macro returns unknown data after a cycle with
``ce_in`` low. Pixels at column 3,840 and beyond use neutral terms and set the
line-overrun flag. Pixels with ``de`` low carry neutral terms.

A read and a write take the same two edges from the edge that handles them
to the macro, so they reach each macro's input register in the order in
which they are handled. A read and a write never meet on one macro: reads go
to bank ``disp mod 2`` while writes go to bank ``fill mod 2``, which differs
from it during a line, and a line start reads a bank only when it is
complete, after which it takes no more writes. The line start is handled at
least one edge after the beat that completes the bank, so the bank's last
write reaches the macro at least one edge before its first read. The
reference model stops with an error if a stimulus would make a read and a
write meet.

Configuration
-------------

All tables are flops on ``clk`` behind the AXI4-Lite slave. Per color there
are ``K`` knots (16 bits), 17 taps (13 bits), 16 reciprocals (22-bit ``M`` and
5-bit ``S``) and a threshold (13 bits). Each table register has its own clock
gate, enabled by its write strobe.

The vertical-blanking window opens once ``pix_in_de`` has been low for 1,024
consecutive valid cycles and closes at the next valid pixel with ``de`` high.
The tracker counts valid cycles with ``de`` low, saturating at 1,024, clears
the count at a valid cycle with ``de`` high, and sets ``vblank`` when the count
reaches 1,024. A write to a table or to CTRL is accepted at edge ``t`` only if
``vblank`` is set and the input register does not hold a valid pixel with
``de`` high, both before edge ``t``. An accepted write applies to every pixel
sampled at edge ``t`` or later. A refused write changes nothing, answers
SLVERR and sets the refused flag. STATUS can be cleared at any time, and every
register can be read at any time.

After a core reset the window is closed until 1,024 blank cycles have been
seen, and CTRL is 0, so the codes bypass the correction.

Where CTRL takes effect
~~~~~~~~~~~~~~~~~~~~~~~

CTRL acts on a pixel at one stage only, the edge that handles it (edge
``n+1`` for the pixel sampled at edge ``n``). There the pixel's bypass bit is
taken from ``CTRL.ENABLE``, and at a line start the line's use of stored terms
is decided from ``CTRL.ENABLE`` and ``CTRL.TERMS_OFF``. The bypass bit then
travels with the pixel to the code assembly stage (edge ``n+30``), where it
selects the input code or the corrected code. The term that the pixel selects
at edge ``n+5`` travels with it too. The rule is the same for both ways in
which CTRL changes, and the reference model follows it:

* An accepted write applies to every pixel sampled at its edge or later. The
  window is closed while an active pixel is in the input register, so a CTRL
  write in mid-line is refused and changes no pixel. The only active pixel that
  can closely follow an accepted CTRL write is the first pixel of a line,
  sampled at the edge that accepts the write, and it takes the new value.
* A core reset clears CTRL at the edge where the logic reset takes effect.
  Every pixel handled up to and including that edge leaves the block with the
  codes that CTRL, its line's decision and its own terms gave it, and every
  later pixel passes unchanged. The read request, macro input, word and term
  select registers and the lane stages have no reset, so the pixels still in
  flight keep their terms.

Registers
~~~~~~~~~

The register map is in the DMU interface description. In short: CTRL at
0x000, STATUS at 0x004 (write one to clear), INFO at 0x008, POSITION at 0x00C,
and the tables of color ``c`` (0 red, 1 green, 2 blue) at
``0x400*(c+1)``: knots from +0x000, taps from +0x200, reciprocals from
+0x280 and the threshold at +0x2C0, one 32-bit word each.

AXI4-Lite slave
~~~~~~~~~~~~~~~

All slave outputs are registers. The slave holds at most one write address,
one write data and one read address. Once a write's address and data are both
held, or a read's address is held, the slave raises a request level to the
core with the access. The core detects the rising edge on ``clk``, acts once,
and raises an acknowledge level with the response and read data, which it
holds until the request falls. When a write and a read are both held, the
write goes first. A write whose ``s_axi_wstrb`` is not 0xF changes nothing and
answers SLVERR.

Resets
------

``rst_n`` is asynchronous and is sampled by two plain flops on ``clk``.
``axi_rst_n`` is synchronous to ``axi_clk``, with the input budget of the AXI
ports, and the slave delays it by two flops. BVALID and RVALID are also cleared
at every ``axi_clk`` edge that samples ``axi_rst_n`` low, so that they are low
from the first edge of an AXI reset, as AMBA AXI requires of a slave in reset.
The slave's other state is reset from the third such edge. At the first two, a
held access can still start and be passed to the core, and a high ready can
take a waiting response, so that an access that the slave holds whole starts at
the second edge. The AXI reset drops such an access, and a write that the core
has acted on stands. The synchronized core reset runs a five-flop shift
register, ``r0`` to ``r4``, on ``clk``. The logic
behind the ports is reset while ``r2`` is high. ``comp_wr_ready`` is held low
and the core refuses AXI accesses while any of ``r0`` to ``r4`` is high. So the
ports stop accepting two cycles (one ``axi_clk`` cycle) before the logic is
reset, and accept again two cycles after it leaves reset.

A core reset clears CTRL (so the codes bypass the correction), STATUS, the
banks' line numbers and complete bits, the fill port, the tracker and the
handshake state on the core side. It leaves the tables as they were. The pixel
pipeline's valid, data enable and data bits, the word registers and the sense
stages have no reset. They keep flowing and flush in 48 and 2 cycles.

The core acts on an AXI access, which decides its response and makes its
change, only at an edge before which none of ``r0`` to ``r4`` is high. An access
that the core has acted on keeps its response and its effect, even when ``r0``
rises at that same edge. The acknowledge and its response stay up until
the AXI side samples them, which happens within two ``clk`` cycles, while the
logic reset clears the acknowledge only three cycles after ``r0`` rises. An
access that the core has not acted on when ``r0`` rises ends with SLVERR and
changes nothing. So the response of a table write always tells whether the
table changed, and because a core reset leaves the tables as they were, a
write that answered OKAY still holds after the reset.

A pixel handled at the edge where the logic reset takes effect is handled with
the state before that edge, like any other pixel: it reads CTRL and its terms
as they stood. Flags that it would set are cleared by the reset.

An AXI reset clears only the slave's state. The request level that it drops
ends the handshake on the core side too. A write whose request the core has
already acted on takes effect even though its response is lost.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 64 ``clk`` cycles, with ``clk`` and ``axi_clk`` running and the inputs driven
     - flushes the 48-stage pipeline and the handshakes
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - clears the AXI handshake

Sense pass-through
------------------

``sense_in_valid`` and ``sense_in_data`` are registered twice on ``clk`` and
leave on ``sense_out_``. The data registers load only when valid is high, so
the output data holds its last value while valid is low. The stages have no
reset. The bus has nothing to do with the rest of the block.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as tall, sized so that the six
SRAMs and the synthesized cells fill 54% of the core. The synthesized netlist
at 17 gamma knots has 23,610.5 um2 of cells and SRAMs, so the core needs
43,723 um2. The core's margins are 2.16 um on the west, east and north sides
and 3.24 um on the south side, which puts the lower banks' pins on the M4
track grid. With the die at 1.4 times its height, the core rounds to 650 rows
of 0.27 um and 4,610 sites of 0.054 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 253.26
     - 180.90
     - 45,814.7
   * - Core, at (2.16, 3.24)
     - 248.94
     - 175.50
     - 43,689.0

The starting utilization is then 54.04%. The outline is fixed at RTL freeze,
which is declared below.

The SRAMs form three columns, one per color. In each column the two banks are
stacked with a 1 um gap under a placement blockage, bank 0 at the bottom in
R180 and bank 1 above it in MY, both with their pins on the east side. Each
column is 33.25 um wide and 169 um tall, flush with the core's south edge.
From west to east the core holds a control strip (input registers, AXI slave,
reset synchronizers, tracker), then for each color its SRAM column and its
lane region. The output padding and output registers sit at the east edge.
The width left beside the columns and the corridor is split so that a lane
region is 33.1 um wide, the control strip 0.45 of that and the output strip
0.15. Each color's lane and tables take about 2,180 um2 of cells at global
placement, and everything else about 1,000 um2.

Each color's table registers, with the gates that only write them, are held
in a strip at the east side of the color's lane during global placement, at
25% utilization, so that the tables sit next to the lane that reads them and
each table word's clock gate drives a short leaf. The strips are about 10 um
wide. The global placer packs a fenced group to the target density whatever
the fence's size, so after global placement each group is scaled in height,
in its placed order, over its strip's full height. Repair and detailed
placement run without these fences, and detailed placement keeps a free site
on each side of every cell for pin access.

The sense bus runs in a corridor about 30 um wide along the west side of the
blue column, from the south pins to the north pins, on M5 and M7. Its first
stage is placed by the south edge and its second by the north edge. The
compensation write pins are on the north edge above the red and green
columns.

Signals use M1 to M7. The supply mesh is on M8 and M9, with the block's supply
pins on M9, joined to the M1 and M2 rails by M5 and M6 straps at a 10.8 um
pitch, twice the platform's, since the static drop at 5.4 um was less than
half the 3% budget. M7 straps 0.544 um wide at the mesh's 21.6 um pitch
carry the M6 straps up to M8. Up to run 6 the M5 straps were joined to M8
by stacked vias, whose M6 and M7 landings were as tall as an M8 strap is
wide. The rule deck allows M6 at most 640 nm tall and wants V7 enclosed by
M7 on two opposite sides, and run 6's GDS had 82 and 12 markers of those
two rules at the stacks. With the M7 straps the M6 landings are 288 nm tall
and the V7 cuts sit 22 nm inside the M7 strap's edges.

Spare cells
~~~~~~~~~~~

After global placement and the scan stitch, 48 spare groups of 14 RVT cells
are placed for metal-only fixes: two inverters, two NAND2, two NOR2, an
AOI21, an OAI21, a BUFx2, a BUFx4, two DFFHQNx1, a TIELO and a TIEHI, 672
cells in all, 1.38% of the 48,749 synthesized cells. The groups stand on
four rows at 1/8, 3/8, 5/8 and 7/8 of the core height, never at mid-height,
where the trunk runs, in one column in the control strip, two in each lane's
logic, one in each table strip and one in each half of the sense corridor.
Every spare input is on its group's TIELO net, the flops' clock pins too,
every spare is dont_touch, and no repair or ECO changes them. The spare
flops are off the clock trees and the scan chains. OpenSTA lists their 96
clock pins as unclocked in ``check_setup``; the flow's constraint check
passes those lines only when every unclocked pin is a spare flop's clock
pin, and sign-off's early run on run 12's placed database with the spare
clocks tied passed its check of complete constraints. Run 12 itself was
built with the spare flops clocked by ``clk``. Cell counts, utilization, the Vt mix and leakage
are reported with and without spares, and the Vt limits are judged without
them. ``doc/spare_cells.txt``, written by ``make spare-report`` from the
placed database, lists each spare with its place.

Clocks, scan and Vt
-------------------

The ``clk`` tree has three parts, built by the tree builder and then
balanced by the flow on placement parasitics:

================= =============================================================
Part              Plan
================= =============================================================
Trunk             From the ``clk`` pin on the west edge along mid-height, with
                  one buffer in the control strip, one in the red lane, and
                  the rest with the register tree's root in the green lane
                  region, clear of the SRAM columns and their pin edges.
Register tree     An H-tree of four or five levels below the root. A leaf
                  takes up to 20 registers within 20 um, and no tree edge runs
                  over 60 um without a buffer. Each leaf-driving buffer is
                  then placed at the middle of its loads, with a copy of its
                  own for each further side of an SRAM column that its loads
                  lie on.
Gate tree         The 160 clock gates, 153 of them the table gates in
                  ``u_config.u_tables_*``, sit on a tree of their own in
                  clusters of up to 20 within 20 um. Each gate drives a small
                  tree of its own registers.
SRAM clock pins   Each is joined after balancing through its own buffer to
                  the net above the nearest leaf, so the SRAM is clocked at
                  the registers' depth.
================= =============================================================

All clock buffers are SLVT: BUFx12f and BUFx8 in the tree, BUFx2 as delay
buffers and BUFx4f for lifted registers, for a delay buffer that drives more
than four registers and for the ``axi_clk`` delay. SLVT cuts
the insertion delay, and with it the part of the spread that comes from
differences in wire and load between branches. The clock buffers are about
1,500 cells, well inside the SLVT share.

The tree builder balances the gate tree against the register tree only
coarsely, so the flow measures every register's clock arrival at SS, TT and
FF after the tree and corrects it in three passes. Where a pass weighs the
corners, it takes the mean of the three offsets, each scaled to SS.

1. Each clock gate's registers are brought to the mean of the registers
   behind no gate, within 12 ps, by delay buffers in front of the gate's
   clock pin or by moving the gate one buffer up its tree.
2. Leaf nets that arrive more than 25 ps before the mean get delay buffers.
   No leaf is moved up, because the added load on the upper nets makes their
   other branches late.
3. The port registers are brought within 15 ps of their own mean. Early ones
   get a delay buffer on their clock pins. Late ones move to a buffer of their
   own, fed from two levels above their leaf within 80 um. A port register is
   one whose D input is reached from an input port or whose Q output reaches
   an output port, the scan ports included and clocks, resets and
   ``scan_en`` left out, as sign-off counts them.

Before these passes, the buffers that drive the leaf buffers are moved to
their loads. The tree builder keeps its branch points off the SRAM columns
and their pin edges, so it leaves many of these buffers in a lane or the
corridor beside a column, with their loads up to 50 um away across it. Each
such buffer is placed at the middle of its loads, and where the loads lie on
both sides of a column, each further side gets a copy of the buffer, fed from
the same net and placed at the middle of that side's loads. The trunk stays
where it is. Then the net of every register whose clock slew exceeds 40 ps at
TT is split in two, with the far half of its loads on a copy of its driver,
and this split is run again after the three passes.
You find the figures of both trees as built, with the leaf-driving buffers
placed and after balancing, and the timing before and after repair, in
``build/flow/cts_report.txt``. Each set of tree figures ends with the worst
clock slew at a register and at the input of a clock buffer or gate.

The ``axi_clk`` tree is then delayed at its root until its crossing registers
are clocked within 15 ps of those of ``clk``, on the mean of the three
corners. Clock gates are ICG cells with their scan enable on ``scan_en``.

Routing added about 35% to the register spread in run 4 (117.2 ps at SS after
the tree, 158.5 ps routed), and it raised the worst register clock slew at TT
from 53 to 96 ps. The targets after the tree leave room for that under
sign-off's limits:

=============================== ==================== ===========================
Figure                          After the tree       Sign-off, routed
=============================== ==================== ===========================
``clk`` insertion delay at SS   about 330 ps mean    none
Register spread at SS           at most 60 ps        none
Port registers from their mean  within 30 ps at SS,  within 42.1 ps (5% of the
                                TT and FF            period) at SS, TT and FF
Register clock slew at TT       at most 40 ps        at most 60 ps
=============================== ==================== ===========================

The tree stage was run to this plan on run 4's placed database, which was
placed with the earlier fences. The figures below are on placement
parasitics, at SS unless noted, against run 4's tree on the same database.
Nothing was routed.

=============================== ==================== ===========================
Figure                          Run 4's tree         This plan
=============================== ==================== ===========================
``clk`` insertion delay, mean   398.2 ps             332.3 ps
Register spread                 117.2 ps             52.0 ps
Port registers from their mean  66.8, 57.4, 52.3 ps  22.1, 23.4, 25.5 ps
(SS, TT, FF)
Worst register clock slew, TT   53.0 ps              39.7 ps
Hold before repair, FF          -88.0 ps, 3,106      -62.1 ps, 2,454 endpoints
                                endpoints
Hold buffers added by repair    7,238                6,160
Clock buffers, SLVT share       1,047, 9.5%          1,516, 12.2%
Tree stage time                 6.3 min, 8 threads   18.6 min, 4 threads
=============================== ==================== ===========================

After repair, setup at SS is met with 5.4 ps to spare, and three scan-shift
hold endpoints stay 0.4 to 3.2 ps short at FF after legalization.

The balanced tree was then routed globally, with pin access and the flow's
layer adjustments, and timed on global-route parasitics. Nothing was
detail-routed. Run 4's tree was checked the same way, beside its routed
sign-off figures:

=============================== ============ ============ ===================
Figure                          Run 4's tree This plan    Run 4, routed
=============================== ============ ============ ===================
Register spread at SS           153.3 ps     100.5 ps     158.5 ps
Port registers from their mean  104.3, 95.2, 56.5, 62.9,  89.5, 87.4, 87.6 ps
(SS, TT, FF)                    91.4 ps      68.7 ps
Worst register clock slew, TT   121.7 ps     49.5 ps      95.6 ps
=============================== ============ ============ ===================

On run 4's tree, global-route parasitics read the port-register skew 4 to 17%
above the routed sign-off figures and the clock slew 27% above. On that basis
the slew limit holds with room, but the port registers will likely still miss
sign-off's 42.1 ps after routing. The worst of them are the fill port's
control registers (``held_line``, ``holding``, ``held_last``,
``comp_wr_ready``) and their neighbours in the green lane, which arrive 50 to
60 ps later on global-route parasitics than on placement parasitics, while
most registers move by about 25 ps. Their level-5 buffer
(``clkbuf_5_13__f_clk_regs``) stands in the red lane, where the tree builder
keeps branch points off the green SRAM column, and its ten leaves lie across
the column, 45 to 85 um away. About 40 tree buffers stand more than 20 um from
the middle of their loads. In a trial that moved them there before balancing,
the port-register pass diverged, its mean rising by 73 to 85 ps in one round,
and repair then ran out of buffers. With lifts held to one a register and kept
off the trunk, the trial converged, but it left a register spread of 99.1 ps
and a clock slew of 92 ps at TT on placement parasitics, so the move was not
kept. The flow keeps the rule that no lift reaches the trunk, but not the rule
of one lift, which on the tree as built left the port registers 39.0 ps from
their mean at SS.

The tree stage was then run on run 5's placed database on 4 threads, once
with the tree builder's buffer places and once with the leaf-driving buffers
placed at their loads as described above. The figures are on placement
parasitics, at SS unless noted:

=============================== ==================== ===========================
Figure                          Tree builder's       Leaf-driving buffers at
                                places               their loads
=============================== ==================== ===========================
Register spread                 66.6 ps              74.1 ps
Port registers from their mean  33.6, 25.9, 26.5 ps  23.8, 25.2, 26.7 ps
(SS, TT, FF)
Worst register clock slew, TT   143.2 ps             36.4 ps
Worst slew at a tree cell       not measured         141.5 ps
input, TT
Setup WNS after repair          +1.9 ps              -24.3 ps, 3 endpoints
Hold WNS at FF after repair     +0.4 ps              +1.6 ps
Buffers added to balance        269                  295, and 18 side copies
Hold buffers added by repair    6,986                5,978
Tree stage time                 19.0 min             20.2 min
=============================== ==================== ===========================

With the buffers at their loads the port registers meet the plan's 30 ps at
every corner and the register clock slew its 40 ps at TT, but the register
spread and setup after repair do not.

In the first run the slew split found the slow register but split nothing.
That register hangs on a level-5 net beside nine leaf buffers east of the
blue column, so its net did not count as a leaf net, and it held fewer than
four registers. The split now takes every load of the driving buffer. With
the buffers at their loads, 21 of the 200 leaf-driving buffers moved by more
than 20 um and 18 copies were added, and no register clock pin was left over
40 ps at TT, so the split had nothing to do.

The move widens the register spread before balancing from 95.0 to 106.9 ps,
because some moved buffers now sit at the end of a long level-3 wire. The
latest registers, at 384.2 ps, stay where they are, since no pass moves a
leaf up. The same long wires give the worst slew at a tree cell input,
141.5 ps at TT at ``clkbuf_5_8__f_clk_regs``, which now stands in the control
strip, 54 um west and 13 um south of its level-3 driver in the red lane.

Repair leaves setup 24.3 ps short at three endpoints in the blue lane's
voltage-code stage, worst at ``u_blue.u_lane.voltage_code.sum_4[33]``. Its
path starts at a register under ``clkbuf_5_21__f_clk_regs``, which drives 12
leaf buffers in 75 ps, and ends at one under ``clkbuf_5_20__f_clk_regs``,
which now drives ten loads in 62 ps instead of thirteen across the column. The
capture clock arrives 55 ps before the launch clock, of which 31 ps come back
as reconvergence credit. With the tree builder's places the late capture
clock of the slow leaf gave this path its room.

The global-route stage was run once on this tree, with its repair, on 4
threads (21 min), with TT added to its corners for the tree report. Its
timing on global-route parasitics is below, beside run 5's own tree at the
same stage, which comes from its own routed run on two corners. The tree
report itself did not run, because the clock-arrival
procedures that the report uses were not loaded in that stage, and the
stage stopped before it wrote its database. The tree's skew and slew on
global-route parasitics are therefore not measured.

=============================== ==================== ===========================
After global-route repair       Run 5's tree         Leaf-driving buffers at
                                                     their loads
=============================== ==================== ===========================
Setup WNS at SS                 -58.9 ps, 29         -32.2 ps, 9 endpoints
                                endpoints
Hold WNS at FF                  -8.6 ps, 6 endpoints -25.7 ps, 9 endpoints
=============================== ==================== ===========================

Run 8 placed the design again with the M7 straps described under Floorplan,
and its tree stage was tried four ways on that placement, on 4 to 8 threads.
The figures are on placement parasitics after balancing, before repair:

=============================== ============== ============== ================
Tree stage                      Port registers Register       Worst register
                                from their     spread at SS   clock slew at TT
                                mean at SS
=============================== ============== ============== ================
Leaf-driving buffers at their   94.7 ps        207.0 ps       39.7 ps
loads, every-load split, split
at slow buffer inputs, stronger
last delay buffer
Builder's places, every-load    96.2 ps        194.6 ps       39.7 ps
split, stronger last delay
buffer
Run 6's stage: builder's        38.5 ps        100.4 ps       76.5 ps
places, split of leaf nets
only, BUFx2 delay buffers
Run 6's stage with the stronger 96.4 ps        194.6 ps       50.5 ps
last delay buffer
The same, with no lift or moved 28.0 ps        70.6 ps        50.5 ps
pin fed from a clock gate's
net, and a BUFx2 first in each
chain in front of more than
four registers
=============================== ============== ============== ================

In the trials with the stronger last delay buffer, the latest port
registers were the sense entry registers, at 498 to 503 ps at SS against a
mean near 405 ps. Their clock gate, an ICGx1, drove 14 loads at 419 ps of
slew, one of them a lift buffer that balancing had fed from the gate's own
net, and the gate alone took 217 ps. The flow now feeds no lift and moves no
pin onto a net that a clock gate drives. With that, the port registers stay
within 28.0, 13.8 and 13.7 ps of their mean at SS, TT and FF, and the
register clock slew is 50.5 ps at TT at a sense exit register. On
global-route parasitics the port registers stay within 27.5 ps of their mean
at SS, and the register clock slew at the sense exit registers is 73.1 ps at
SS and 56.2 ps at FF, so that net may still reach sign-off's 60 ps at TT.
This is the flow's tree stage from run 9 on. Run 8 was built with run 6's
stage.

Run 8's sign-off showed that sign-off measures the port registers from the
mean clock arrival of all registers, the mean that the port budgets count
from, and not from the port registers' own mean: its port registers were
41.2 ps from their own mean at SS after routing but 62.8 ps from the mean of
all registers. The tree report now gives both. By that measure, after
balancing on placement parasitics at SS, run 8's tree stage left the port
registers 66.5 ps from the mean, and the stage above 37.1 ps (45.4 ps on
global-route parasitics). The port registers are late as a group: many are
behind clock gates, whose registers arrive after the free ones. Balancing
the port registers to the mean of all registers instead of their own was
tried on run 8's placement together with change 1 below. It could not lift
the late ones any further, and the worst stood 67.2 ps from the mean after
balancing, against 71.4 ps with change 1 and their own mean, so the stage
keeps their own mean as the target.

Three more changes were tried on run 8's placement for run 9:

1. Tree buffers back at their loads. The legaliser takes a branch point
   that the tree builder puts on an SRAM column to the column's edge, up
   to 100 um from its loads, and one level-5 buffer at (80.9, 6.6) drove
   six leaf buffers up to 148.8 um away at 230 ps of slew at SS on
   global-route parasitics. Moving each tree buffer, parents first, to the
   point between its driver and its loads that makes its longest wire the
   shortest moved 123 buffers and removed that slew, but it left the port
   registers 47.3 ps from the mean after the tree builder, against 40.5 ps
   without it, and 71.4 ps after balancing, against 37.1 ps. Sign-off
   counted 10,489 pins in its clock slew check, the number of registers,
   so it judges the register clock pins and not the tree cell inputs, and
   the move was not kept.
2. Splitting, after repair, every clock net on which a register, gate or
   buffer input saw more than 40 ps of slew at TT. At the upper levels each
   copy of a buffer hung at the end of a long wire, the register spread at
   SS grew from 94.3 to 228.5 ps and the worst tree cell input slewed
   413.8 ps, so this was dropped.
3. Useful skew after repair: a register that still misses setup at SS by
   more than 10 ps, and is no port register, gets delay buffers on its
   clock pin, 17 ps each at SS, up to its miss plus 5 ps, as far as its
   own outgoing paths keep 10 ps and the hold check at its input keeps
   5 ps at FF. Repair then runs again. This is kept. In run 8 the blue
   lane's voltage-code sum registers missed setup by 25.9 ps after the
   routed ECO's Vt swaps, on an all-SLVT path whose capture clock came
   77.5 ps before its launch clock.

With these, run 9's tree stage left the port registers 37.0 ps from the
mean of all registers at SS after balancing, and 46.0 ps on global-route
parasitics, where most of the late ones sit at the ends of delay chains that
the port pass put in front of early port registers. The port pass was then
tried once more with the mean of all registers as its target and no other
change, from the same placement to global route on one thread. After
balancing the port registers stood 30.1, 18.1 and 13.7 ps from the mean at
SS, TT and FF (run 9: 37.0, 24.2 and 21.3 ps), but on global-route
parasitics 39.1 ps at SS and 44.6 ps at FF (run 9: 46.0 and 36.1 ps), with
hold 2.4 ps short at FF at three endpoints after repair. Neither target
keeps every corner within 42.1 ps on global-route parasitics, so the stage
keeps its own mean for now; the next change has to act on the registers
that global routing moves, not on the placement figures alone.

The last buffer of a delay chain in front of more than twelve registers is
now a BUFx6f. Run 8's sense exit registers, 20 on a BUFx4f at the end of a
chain, saw 75.8 ps of clock slew at TT at sign-off, the worst of the run.

Clock-path slew
~~~~~~~~~~~~~~~

Sign-off's clock slew limit of 60 ps at TT applies to the registers' clock
pins. Both modes' constraints also limit every clock-path pin (tree buffers,
clock gates, SRAM and register clock pins) to 70 ps at every corner with
``set_max_transition -clock_path``, so that sign-off's electrical check
judges the whole tree. The figure keeps the registers' edge rate at SS: on
release 1.0's final database the registers slewed 57.3 ps at SS against
49.0 ps at TT, a ratio of 1.17, and 60 ps x 1.17 = 70.2 ps, rounded to
70 ps. ``make clock-slew`` reads the slew at every pin reached from the
clock ports through buffers and clock gates, in both modes at SS, TT and
FF on the sign-off parasitics, and fails where one pin is over the limit
that the mode's constraints give. ``make signoff`` runs it on the final and
the Vt-recovery ECO databases.

Release 1.0 met the register limit (49.0 ps at TT) but read up to 222.5 ps
at TT at tree buffer inputs and 107.9 ps at clock gates: level-5 buffers
that the legaliser had put at the SRAM columns' edges drove leaf buffers up
to 149 um away, and the ``clk`` pin drove the clock gates' tree root over
127 um of wire. Release 1.1 builds the tree to the limit at SS, in this
order after the tree builder:

1. A BUFx16f root buffer at the ``clk`` pin drives the register tree's
   trunk and, through two BUFx12f repeaters on the straight line, the clock
   gates' tree root 127 um away. The pin then carries one buffer input, so
   the arrival at the registers no longer depends on the chip's clock
   driver beyond its own delay into that input. ``axi_clk`` needs no root
   buffer of its own, because the first buffer of its delay chain stands at
   its pin.
2. Each tree buffer that stands more than 10 um from the centroid of its
   loads moves there, deepest first, and the legaliser then places it. The
   roots of the gated trees stay beside their gates. Buffers closer to
   their centroid stay, to keep the tree builder's balance.
3. Every clock net whose load pins slew over 55 ps at SS on placement
   parasitics is repaired, top down: its buffer is upsized up to BUFx16f or
   its clock gate up to ICGx5; then a net of the two lowest levels is split
   in two with a copy of its buffer, and a higher net gets a BUFx12f
   repeater halfway along each branch, so that the subtree below keeps its
   balance. The 15 ps under the limit is for the routed wires.
4. A delay chain in front of the earlier of the two trees' roots aligns
   the gated registers with the others within 10 ps at SS.
5. The three balancing passes follow. The leaf pass now delays leaf nets
   that arrive more than 20 ps before the port registers' mean, and the
   port pass balances the port registers within 15 ps of their mean taken
   once before the pass. This raises the bulk of the registers to the port
   registers, since sign-off measures these from the mean of all
   registers.
6. The slew repair runs again after balancing and after useful skew,
   because a clock gate moved one buffer up hangs on a net up to 60 um
   away.

Clock nets are routed on M4 to M7, whose resistance per um is about half
that of M2 and M3, so that the routed tree keeps the slew that the M5
estimate gave.

The tree stage was tried on the placement with the spare cells (6 threads,
through repair at the tree stage; nothing routed). After the tree builder
the worst tree input slewed 258 ps at SS. With steps 1 to 3 the first
repair took the clock nets over 55 ps at SS from 27 to none in five rounds,
with 32 resized cells and 171 repeaters, and step 4 added four buffers in
front of the register tree's root, where the gated registers came 52.5 ps
after the others. After balancing the port registers stood 19.6, 14.0 and
13.4 ps from the mean of all registers at SS, TT and FF, the register spread
was 63.4 ps at SS, and the registers' clock slew 40.1 ps at TT. The leaf and
port passes added 1,387 buffers, against 489 in release 1.0, and setup at SS
after repair was -13.0 ps at two endpoints, hold +5.0 ps at FF. In that
trial the second repair could upsize only, and a delay chain net of the
gates' tree slewed 94.1 ps at SS after a gate was moved up onto it, hence
the repeaters of step 6.

Earlier attempts on the way there, on the same placement: moving every
tree buffer to its centroid and splitting upper nets left the port
registers 111.7 ps from the mean; a root buffer whose name the move step
did not recognize was moved off the pin and left the ``clk`` pin at 91 ps
of slew at SS; and without step 4 the gate pass found every gate late by
up to 60 ps and moved 157 of them up, which the pass cannot balance. The
trial of release 1.0's session with a buffer at the pin for the gates' tree
alone left the port registers 42.6 ps from the mean at SS.

Every flop except the two reset stages of each reset is on a scan chain: 16
chains on ``clk`` and one on ``axi_clk``, on ``scan_in[16:0]`` and
``scan_out[16:0]``.

SLVT is at most 25% of the cells. The leakage-recovery ECO swaps cells on the
routed database to reach RVT at least 30% with SLVT still at most 25%.

Timing ECO
~~~~~~~~~~

The ECO stage (``make eco``) repairs what the routed database still misses,
on parasitics extracted from it in a session of its own. It reads the
parasitics before the constraints, so that the port budgets count from the
routed clock arrival, and again after them.

It first swaps cells on each failing path to a twin of the same footprint,
which needs no new wiring. A setup miss takes faster twins, RVT to LVT and
LVT to SLVT, and a hold miss slower ones, registers included. A swap stands
only if it improves its endpoint and keeps the other check, through the cell
and the cells that drive it, at its margin or no worse than before. Cells
with the most room on the other check go first. The margins are 3 ps for
setup at SS and 2 ps for hold at SS and FF. Tree buffers, clock gates, SRAMs
and tie cells keep their masters in these swaps. A swap also stands where
its endpoint keeps its slack and the cell's own output gains, so that each
of several launching registers of one endpoint can take a faster twin, and
no swap may take a slew at SS over the flow constraints' 260 ps, or over
what it was before.

Then each pin whose slew at SS is over 300 ps has its driver swapped to a
faster twin where hold keeps its margin (sign-off allows 320 ps). Last,
registers still short of setup get useful skew from slower twins of the
clock buffers in front of them, where a buffer reaches at most 24 registers
and no port register, clock gate or SRAM, where those registers keep their
setup and hold slack (or the margin), and where their clock slew stays under
60 ps at SS; data-path swaps then restore the hold margin. On run 9's routed
database the data-path swaps took setup from -19.4 to -3.8 ps and hold at FF
from -5.1 to +2.0 ps, 11 slew swaps took seven hold buffers from RVT (up to
426.9 ps) to LVT or SLVT, and four clock swaps (three useful-skew buffers of
the tree stage and one leaf buffer, SLVT to LVT or RVT) closed setup at
+3.4 ps, with the route stage's wiring.

Where the swaps close setup and hold, the route stage's wiring and markers
stand and the stage writes its database. Otherwise it goes on to repair
slew, setup and hold with new and resized cells, legalizes only those, drops
the wiring of the nets whose pins changed, and routes again. That router
assigns tracks to every net again and sweeps the whole design in its early
iterations. On run 9's routed database, before the clock swaps existed, the
path added 11 cells and resized 20, read +5.1 ps on the global routes of
the changed nets, and after 2 h 22 min of routing (no violation left) ended
at -15.0 ps, 6 ps worse than the swaps alone. So the swaps come first, and
the path is kept only for misses that they cannot reach.

Vt recovery
~~~~~~~~~~~

The Vt-recovery ECO (``make vt_eco``) runs on the final database once that
database passes sign-off. It changes masters only. A cell moves to a
higher-Vt twin of the same footprint, SLVT to RVT or LVT, and LVT to RVT. In
ASAP7 the three flavors of a cell have the same size, site, pin shapes and
routing obstructions and differ only in their implant layers, so no wire
changes and the routed database needs only a new GDS. The script compares
these for every twin before it uses it, and refuses a twin that differs,
because that swap would need a reroute.

The clock network keeps its masters: the tree buffers and inverters, the
clock gates, the registers and every other cell with a pin on a clock net.
The registers stay because their clock pins are loads of the balanced tree.
The SRAMs, taps, fillers, decaps, tie cells and cells under ``dont_touch``
stay too.

The ECO times the database on the parasitics that the final stage extracted,
the same file at the slow, typical and fast corners, with the functional
constraints. Hold is timed at all three corners because sign-off judges it
there. The ECO extracts nothing itself, because ``extract_parasitics`` drops
the router's patches from the wires, and a database written after it would
no longer carry the final wiring.

Cells in the fan-in cone of an endpoint that already fails, in setup or hold
at any corner, keep their masters, and so does every cell with a pin on one of
that cone's nets. A swap there can raise the slew at a side input of the
failing path, which OpenSTA carries on through the gate's output, or change
the load on one of its nets, while the swapped cell's own slack stays well
above the margin. The per-swap checks below would not see it.

Every other possible swap is ranked by its gain in TT leakage, taken as the
mean of the cell's Liberty leakage states, and the swaps are tried largest
gain first. After each swap the timing is updated incrementally, and the swap
is undone unless all of these hold:

- Setup slack through the cell is at least 10 ps at every corner.
- Setup slack at the cells that drive its inputs is at least 10 ps, or no
  worse than before.
- Hold slack through the cell and its drivers is at least zero at every
  corner, or no worse where it already missed.
- Slew at SS on the cell's output nets is at most 300 ps, 20 ps under the
  Liberty limit, or no worse than before.

An SLVT cell that fails as RVT is tried again as LVT, at that swap's own place
in the ranking. The 10 ps margin is twice the flow's repair margin. Swaps
bring many paths down to the margin, and the margin keeps them clear of the
small differences between this timing and sign-off's, which times each
corner in a session of its own.

Once every swap has been tried, the script times the whole design again from
scratch and compares it with the final database. Where an endpoint fails that
passed, or fails by more than it did, or a pin newly breaks a slew,
capacitance or fanout limit, or a slew over 300 ps grew, every kept swap in
that pin's fan-in cone and on the cone's nets is undone. This repeats until
nothing is worse, so a swap that moves a passing path below zero on a closed
database is taken back as well.

At the end the script compares every failing endpoint at each corner with the
final database. It stops with an error if an endpoint fails that passed
before, if one is more than 0.01 ps worse, or if the count of slew,
capacitance and fanout violators grew. You find the swaps by flavor and the
timing before and after in ``build/flow/vt_eco_report.txt``, and every swap in
``build/flow/vt_eco_swaps.txt``. The stage writes ``build/flow/vt_eco.odb``,
its netlist ``vt_eco.v`` and a GDS, ``vt_eco.gds``, streamed the way the
final stage streams its own, and copies the final parasitics as
``vt_eco.spef``, which still hold because the wires are the same.

The ECO database has its own sign-off configuration, ``signoff/dmu_vt.toml``,
with the same limits and a frozen table that holds the ports, logic, clock
tree, placement, pins, pin order, outline and every metal and via layer to
the final database. ``make signoff`` runs it, then the Vt mix check with the
RVT floor and the TT leakage on the ECO database.

Size
----

``GAMMA_KNOTS`` sets the size most. The first synthesis at the slow corner,
with the six SRAMs, gave 53,924 cells with 33 knots and 49,185 cells with 17
knots. 17 comes nearest the planned 50,000 cells, so ``GAMMA_KNOTS`` is 17 and
each segment is 64 codes wide. Throughput does not depend on it.

RTL freeze
----------

The RTL is frozen at the state synthesized for run 3, with ``GAMMA_KNOTS`` at
17: 49,185 cells, of which six are SRAMs, and 23,610.5 um2 of cells and
SRAMs. The outline above follows from it and is fixed: a die of 253.26 x
180.90 um (45,814.7 um2), aspect 1.4000, with a core of 248.94 x 175.50 um at
54.04% starting utilization. From now on an RTL change needs a reason from a
report, a review or a failing test, and the change and its reason are
recorded with the run that calls for it.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Read request registered beside each store, and the two-stage term
       select merged into one, so the term keeps its edge
     - Run 3 at global route: slow setup WNS -287.6 ps, worst paths from the
       tracker's ``display_next`` to every store's bank enables across the die
   * - Write request registered beside the read request in each store, so a
       write reaches its macro two edges after it is handled and the
       write-data register holds each beat for those two edges
     - Run 4 on extracted parasitics: slow setup WNS -95.6 ps, worst paths
       from the fill port's ``held_line`` through the write decision to every
       store's bank address and enable registers across the die. The final
       report's worst endpoint is ``u_red.u_store.bank1_address[7]`` at
       -95.58 ps, quoted in the run 4 record (Timing on extracted parasitics)
   * - Keep attributes on the request and index registers of each store and
       on the bypass register of each color, with no change of function
     - Run 4's synthesized netlist: flat synthesis had merged the three
       stores' equal registers, so one ``request_address`` register, in
       ``u_green``, drove all three stores' bank registers across the die

With the read-request change, synthesis reports 48,827 cells and a chip area
of 23,301.5 um2, against 49,185 cells and 23,363.8 um2 before it, and the
fixed outline starts at 53.9% utilization. The write-request change adds ten
flops to each store, 30 in all. With it and the keep attributes, synthesis
for run 5 reports 48,755 cells and 23,319.4 um2.
