Design review
=============

The plan was reviewed against the requirements before design work. Each row
is a failing case that the review showed, the fix now in the specification,
and the test or run that covers it. A row is closed only when that test or run
exists in this repository and passes. The status column names the run of
record.

First review
------------

==== ======== ============================================ ============================================ ============================== ========
ID   Severity Failing case                                 Fix                                          Covered by                     Status
==== ======== ============================================ ============================================ ============================== ========
DR-1 high     Fill tied to the raster by beat counts and a Every beat carries its line number. Line      @DR1@                          @S1@
              swap at each falling data enable: a late or  ``y`` lives in bank ``y mod 2``, each bank
              early decompressor shows every later line    keeps its line number and a complete bit,
              with its neighbour's terms, with no flag.    wrong beats are dropped or held, and a line
                                                           whose bank is not complete uses neutral
                                                           terms and sets UNDERRUN.
DR-2 high     Asynchronous reset fanned out unordered, so  Both resets are sampled by two plain flops.   @DR2@                          @S2@
              a port accepted a transfer in the cycle      The ports stop accepting two cycles before
              after the logic behind it was cleared, and   the logic is reset and accept again two
              an asynchronously cleared flop sat on a      cycles after it leaves reset. An access in
              scan chain.                                  flight ends with SLVERR.
DR-3 high     The kit's SRAM model ORs each write into the The project keeps its own overwrite model     @DR3@                          @S3@
              old word, so a refilled bank reads line 0 OR with the kit's unknown read data, names it
              line 2. A word fetched early is lost after a as the macro's model, and loads the word
              cycle with ``ce_in`` low.                    register only in the cycle after a read.
DR-4 medium   A core reset cleared the pixel valid bits    The pixel valid and data enable path and the  @DR4@                          @S4@
              and sense stages, dropping pixels mid-line,  sense stages have no reset and flush. A core
              and left ``pix_out_de`` unknown after a      reset turns the correction off. The minimum
              short reset.                                 core reset is 64 cycles.
DR-5 medium   Beat 719 taken at the swap edge reached the  A line start reads its bank only when it is   @DR5@                          @S5@
              blue macro in the same cycle as the new read complete, and a complete bank takes no
              bank's first fetch, on a single-port SRAM.   writes. Reads and writes are ordered at each
                                                           macro's input register.
DR-6 medium   The table-write window opened at the rising  The window opens after 1,024 valid cycles    @DR6@                          @S6@
              edge of vsync, about 35,000 cycles after the with the data enable low and closes at the
              last active line.                            next active pixel.
DR-7 medium   The core could not tell which ``clk`` edge   A four-phase request and acknowledge         @DR7@                          @S7@
              lines up with an ``axi_clk`` edge, and the   handshake with edge detection on ``clk``,
              crossing bits missed hold by about 150 ps.   and an ``axi_clk`` tree built to the ``clk``
                                                           tree's insertion delay.
DR-8 medium   A 15 um sense corridor gives too few M5      The corridor is about 30 um wide and its     @DR8@                          @S8@
              tracks for 257 pins at the pin placer's      pins alternate between M5 and M7.
              spacing.
DR-9 medium   The clock trunk ended at the die centre,     The trunk ends in the green lane region at   @DR9@                          @S9@
              which lies on the green SRAM column or its   mid-height, clear of the columns.
              read-pin edge.
DR-10 medium  17 scan chains planned on one ``scan_in``    ``scan_in[16:0]`` and ``scan_out[16:0]``.     @DR10@                         @S10@
              and ``scan_out`` port.
==== ======== ============================================ ============================================ ============================== ========

Second review
-------------

===== ======== =========================================== ============================================ ============================== ========
ID    Severity Failing case                                Fix                                          Covered by                     Status
===== ======== =========================================== ============================================ ============================== ========
R2-1  high     A 16-bit reciprocal ``round(65536/d)`` is   Each reciprocal is a 22-bit mantissa ``M``    @R21@                          @T1@
               too coarse. With taps 498 mV apart the code and a shift ``S``. With ``S = bitlength(d)
               for ``e`` = 400 is 52 where exact rounding  + 14`` and ``M = ceil(2^(S+6)/d)`` the offset
               gives 51, and with taps 1,202 mV apart the  equals exact rounding for every ``d`` up to
               code falls from 64k+65 to 64k+64 as the     8,191 and every ``e`` below ``d``.
               voltage crosses the tap.
R2-2  high     ``comp_wr_ready`` was a function of         ``comp_wr_ready`` is a register. The port     @R22@                          @T2@
               ``comp_wr_line``, leaving 57 ps for the     holds one beat and applies the line rules to
               path at SS.                                 the held beat. The port takes a beat every
                                                           two cycles, 1,440 of a 4,400-cycle line.
R2-3  high     A delayed reset released the logic and the  The release is ordered too: the logic leaves  @R23@                          @T3@
               ports together, so beats held through a     reset first and the ports accept again two
               reset were taken while the fill logic was   ``clk`` cycles (one ``axi_clk`` cycle) later.
               still in reset.
===== ======== =========================================== ============================================ ============================== ========
