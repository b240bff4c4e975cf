DMU interface
=============

This is what you see at the ports and registers of ``dmu``. The arithmetic,
the stage plan and the fill rules are in the DMU specification. Times are in
picoseconds of the named clock, budgets counted from the mean clock arrival at
the block's registers.

Ports
-----

==================== ===== ====== ========= ===== ===================================
Port                 Dir   Width  Clock     Edge  Budget and notes
==================== ===== ====== ========= ===== ===================================
clk                  in    1                west  841.8 ps
axi_clk              in    1                west  1683.6 ps, edges aligned with clk
rst_n                in    1      clk       west  active low, synchronized
axi_rst_n            in    1      axi_clk   west  input 840, active low
scan_en              in    1                west  shift mode only
scan_in              in    17               west  chain inputs, 16 on clk, bit 16 on axi_clk
scan_out             out   17               west  chain outputs
pix_in_valid         in    1      clk       west  input 340
pix_in_de            in    1      clk       west  input 340
pix_in_hsync         in    1      clk       west  input 340, not used
pix_in_vsync         in    1      clk       west  input 340
pix_in_red           in    10     clk       west  input 340
pix_in_green         in    10     clk       west  input 340
pix_in_blue          in    10     clk       west  input 340
pix_out_valid        out   1      clk       east  output 420
pix_out_de           out   1      clk       east  output 420
pix_out_red          out   10     clk       east  output 420
pix_out_green        out   10     clk       east  output 420
pix_out_blue         out   10     clk       east  output 420
comp_wr_valid        in    1      clk       north input 380
comp_wr_ready        out   1      clk       north output 380, a register
comp_wr_last         in    1      clk       north input 380
comp_wr_line         in    12     clk       north input 380
comp_wr_data         in    256    clk       north input 380
sense_in_valid       in    1      clk       south input 460
sense_in_data        in    256    clk       south input 460
sense_out_valid      out   1      clk       north output 460
sense_out_data       out   256    clk       north output 460
s_axi_awvalid        in    1      axi_clk   west  input 840
s_axi_awready        out   1      axi_clk   west  output 840
s_axi_awaddr         in    12     axi_clk   west  input 840
s_axi_wvalid         in    1      axi_clk   west  input 840
s_axi_wready         out   1      axi_clk   west  output 840
s_axi_wdata          in    32     axi_clk   west  input 840
s_axi_wstrb          in    4      axi_clk   west  input 840
s_axi_bvalid         out   1      axi_clk   west  output 840
s_axi_bready         in    1      axi_clk   west  input 840
s_axi_bresp          out   2      axi_clk   west  output 840
s_axi_arvalid        in    1      axi_clk   west  input 840
s_axi_arready        out   1      axi_clk   west  output 840
s_axi_araddr         in    12     axi_clk   west  input 840
s_axi_rvalid         out   1      axi_clk   west  output 840
s_axi_rready         in    1      axi_clk   west  input 840
s_axi_rdata          out   32     axi_clk   west  output 840
s_axi_rresp          out   2      axi_clk   west  output 840
==================== ===== ====== ========= ===== ===================================

Every output is driven by a register. No input reaches an output in the same
cycle. The AXI protection signals are not ports, and the slave treats every
access alike. Until scan is inserted ``scan_out`` is tied low.

Pixel ports
~~~~~~~~~~~

The input is a valid-only stream: a cycle with ``pix_in_valid`` high carries a
pixel of the full raster, blanking included, and a cycle with it low is an
empty slot. The output in cycle ``n+48`` answers the input of cycle ``n``
exactly:

=============== ======================================================
Output          Value 48 cycles after the input
=============== ======================================================
pix_out_valid   ``pix_in_valid``
pix_out_de      ``pix_in_valid`` and ``pix_in_de``
codes           0 when ``pix_out_de`` is low; the input codes when the
                pixel's bypass bit is set; else the corrected codes
=============== ======================================================

The pixel path has no reset and no ready. After power-up the outputs are
unknown until the first 48 inputs have passed.

Compensation write port
~~~~~~~~~~~~~~~~~~~~~~~

A beat is taken at a rising edge where ``comp_wr_valid`` and
``comp_wr_ready`` are both high. Hold a beat and its line number stable until
it is taken. Send a line's 720 beats in order: red words 0 to 239, then green,
then blue, with ``comp_wr_last`` high on beat 719 only. ``comp_wr_data`` bits
``16*j +: 16`` hold subpixel ``16*word + j``, offset in the upper byte and
mobility code in the lower byte. The port takes at most one beat every two
cycles, and ready stays low while a beat for the line after the fill line is
held. The outcome of each beat is given in the DMU specification (Fill port).

Sense pass-through
~~~~~~~~~~~~~~~~~~

``sense_out_valid`` in cycle ``n+2`` equals ``sense_in_valid`` in cycle
``n``. ``sense_out_data`` in cycle ``n+2`` is the data of the last cycle up to
``n`` with valid high. There is no reset.

AXI4-Lite slave
~~~~~~~~~~~~~~~

Addresses are bytes, and bits 1:0 are ignored. The slave serves one access at
a time. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high
while the slave can hold that channel's beat.

An access starts one ``axi_clk`` cycle after the later of two edges: the edge
that completes its hand-over (address and data for a write), and the edge at
which the previous response is taken. BVALID or RVALID rises four ``axi_clk``
cycles after that later edge, or one cycle after it when the slave refuses the
access itself (a strobe other than 0xF, or the core in reset). A core reset that
ends an access before the core acts (below) answers it at the first ``axi_clk``
edge before which any of ``r0`` to ``r4`` is high.

The first row that applies gives the outcome.

=============================================== ========= =======================
Case                                            Response  Effect
=============================================== ========= =======================
write with ``s_axi_wstrb`` other than 0xF       SLVERR    none
any access while the core is in reset (below)   SLVERR    none, data 0
read of a mapped address                        OKAY      data as below
read of an unmapped address                     SLVERR    data 0
write to an unmapped address                    SLVERR    none
write to INFO or POSITION                       SLVERR    none
write to STATUS                                 OKAY      ones clear flags
write to CTRL or a table, window closed         SLVERR    none; REFUSED set
write to CTRL or a table, window open           OKAY      written
=============================================== ========= =======================

When a write and a read are both held, the write is served first. The slave
judges whether the core is in reset at the edge at which the access starts. If
any of ``r0`` to ``r4`` (DMU specification, Resets) is high before that edge,
the access answers SLVERR with no effect. A core reset that starts later but
before the core has acted on the access ends it with SLVERR
and no effect. An access that the core acted on before the reset started keeps
its response and its effect, so an OKAY to a table write means that the table
holds the new value after the reset as well. An AXI reset alone drops the
access. If the core had already acted on a write, the write stands.
``axi_rst_n`` is synchronous to ``axi_clk``. ``s_axi_bvalid`` and
``s_axi_rvalid`` are low from the first ``axi_clk`` edge that samples it low
until the end of the reset. The rest of the slave is reset from the third such
edge, so an access can still start at the first two, and is then dropped.

Registers
---------

Every register is 32 bits wide. Unused bits read 0 and are ignored on write.

======== =========== ==== ===============================================
Address  Name        Kind Fields
======== =========== ==== ===============================================
0x000    CTRL        RW   bit 0 ENABLE, bit 1 TERMS_OFF
0x004    STATUS      W1C  bit 0 DROP, bit 1 UNDERRUN, bit 2 OVERRUN,
                          bit 3 REFUSED
0x008    INFO        RO   bits 7:0 GAMMA_KNOTS
0x00C    POSITION    RO   bits 11:0 ``disp``, bits 23:12 ``fill``,
                          bit 24 ``synced``, bit 25 ``vblank``
======== =========== ==== ===============================================

CTRL.ENABLE set turns the correction on. Clear, every pixel bypasses it.
CTRL.TERMS_OFF set makes every line use neutral terms and reads no SRAM.
A pixel takes ENABLE one edge after the input port samples it, and a line
takes both bits at the same edge of its first pixel. Each keeps what it took
until it leaves the block (DMU specification, "Where CTRL takes effect").

STATUS flags are sticky and set by the core:

========= ==================================================================
Flag      Set when
========= ==================================================================
DROP      a compensation beat is dropped (wrong line, misplaced last, or
          after its line is complete)
UNDERRUN  a line that should use its terms starts while its bank does not
          hold it complete
OVERRUN   a pixel at column 3,840 or beyond is handled in a line that uses
          its terms
REFUSED   a write to CTRL or a table is refused outside the window
========= ==================================================================

A flag set by the core at the same edge as a write of one to it stays set.

Tables of color ``c`` (0 red, 1 green, 2 blue), with ``B = 0x400*(c+1)``:

===================== ======= ==================================================
Address               Kind    Fields
===================== ======= ==================================================
B + 4*i, i < K        RW      bits 15:0 knot ``g[i]``
B + 0x200 + 4*i, i<17 RW      bits 12:0 tap ``t[i]``
B + 0x280 + 4*k, k<16 RW      bits 21:0 ``M[k]``, bits 28:24 ``S[k]``
B + 0x2C0             RW      bits 12:0 threshold ``vth``
===================== ======= ==================================================

Every other address is unmapped. ``K`` is ``GAMMA_KNOTS``. The tables are not
reset. A core reset leaves them as they were.

Conflicts
---------

========================================== ==========================================
Requests that meet                         Outcome
========================================== ==========================================
table or CTRL write and pixels             the write is accepted only in the window,
                                           and applies from the pixel sampled at its
                                           edge on, so no pixel sees a change
STATUS write and a flag set at one edge    the flag stays set
compensation read and write on one macro   never happen. Both reach the macro two
                                           edges after they are handled, and the
                                           reference model stops on any stimulus
                                           that would make them meet
beat completing a bank and ``fill``        the change of ``fill`` wins and the bank
changing to that bank at one edge          is not complete
frame start and line start or line end in  the frame start first: the line start
one valid cycle                            begins line 0, and the line end sees
                                           the tracker synced
AXI write and read held together           the write first
core reset and an AXI access in flight     the core's response and effect if the
                                           core acted before the reset blocked the
                                           slave, else SLVERR and no effect
core reset and pixels in flight            a pixel handled at or before the reset
                                           edge keeps CTRL and its terms as they
                                           stood, and every later pixel bypasses
core reset and a held beat                 the beat is lost; ready was low two cycles
                                           before the logic reset, so no new beat
                                           is taken
========================================== ==========================================
