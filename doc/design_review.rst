Design review
=============

The plan was reviewed against the requirements before design work. Each row
is a failing case that the review showed, the fix now in the specification,
and the test or run that covers it. A row is closed only when that test or run
exists in this repository and passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - Fill tied to the raster by beat counts and a swap at each falling data enable: a late or early decompressor shows every later line with its neighbour's terms, with no flag.
     - Every beat carries its line number. Line ``y`` lives in bank ``y mod 2``, each bank keeps its line number and a complete bit, wrong beats are dropped or held, and a line whose bank is not complete uses neutral terms and sets UNDERRUN.
     - bench runs fill and random
     - passes
   * - DR-2
     - high
     - An asynchronous reset fanned out unordered, so a port accepted a transfer in the cycle after the logic behind it was cleared, and an asynchronously cleared flop sat on a scan chain.
     - Both resets are sampled by two plain flops. The ports stop accepting two cycles before the logic is reset and accept again two cycles after it leaves reset. An access in flight ends with SLVERR.
     - bench runs reset_sweep and resets
     - passes
   * - DR-3
     - high
     - The kit's SRAM model ORs each write into the old word, so a refilled bank reads line 0 OR line 2. A word fetched early is lost after a cycle with ``ce_in`` low.
     - The project keeps its own overwrite model with the kit's unknown read data, names it as the macro's model, and loads the word register only in the cycle after a read.
     - bench run workload (refills over six lines); gate-level runs
     - passes: the eleven bench runs pass on the RTL, and on the synthesized and the final netlist in sign-off's gate-level simulation (run 10)
   * - DR-4
     - medium
     - A core reset cleared the pixel valid bits and sense stages, dropping pixels mid-line, and left ``pix_out_de`` unknown after a short reset.
     - The pixel valid and data enable path and the sense stages have no reset and flush. A core reset turns the correction off. The minimum core reset is 64 cycles.
     - four-state run; bench run resets
     - passes
   * - DR-5
     - medium
     - Beat 719 taken at the swap edge reached the blue macro in the same cycle as the new read bank's first fetch, on a single-port SRAM.
     - A line start reads its bank only when it is complete, and a complete bank takes no writes. Reads and writes are ordered at each macro's input register.
     - bench run edges
     - passes
   * - DR-6
     - medium
     - The table-write window opened at the rising edge of vsync, about 35,000 cycles after the last active line.
     - The window opens after 1,024 valid cycles with the data enable low and closes at the next active pixel.
     - bench run window
     - passes
   * - DR-7
     - medium
     - The core could not tell which ``clk`` edge lines up with an ``axi_clk`` edge, and the crossing bits missed hold by about 150 ps.
     - A four-phase request and acknowledge handshake with edge detection on ``clk``, and an ``axi_clk`` tree built to the ``clk`` tree's insertion delay.
     - bench run axi; sign-off hold on the crossing paths; both trees' insertion delay in the run record
     - passes: sign-off hold is met at SS, TT and FF (+10.6, +5.4, +1.0 ps over all paths), and the ``axi_clk`` crossing registers are clocked 13.8 ps after those of ``clk`` at SS and 7.2 ps after at FF (run 10)
   * - DR-8
     - medium
     - A 15 um sense corridor gives too few M5 tracks for 257 pins at the pin placer's spacing.
     - The corridor is about 30 um wide and its pins alternate between M5 and M7.
     - floorplan check; routing check
     - passes: floorplan check and sign-off's routing check (run 10)
   * - DR-9
     - medium
     - The clock trunk ended at the die centre, which lies on the green SRAM column or its read-pin edge.
     - The trunk ends in the green lane region at mid-height, clear of the columns.
     - clock tree stage
     - passes: the trunk runs at y = 90.99 um from the ``clk`` pin through buffers at x = 9.61 um (control strip), 66.64 um (red lane) and 126.95 um to the register tree's root ``clkbuf_0_clk_regs`` at (133.16, 90.99) um in the green lane region, between the green column's pin edge at 116.63 um and the sense corridor (run 10), as the clock tree picture of run 9's record shows; run 10's picture equals it
   * - DR-10
     - medium
     - 17 scan chains planned on one ``scan_in`` and ``scan_out`` port.
     - ``scan_in[16:0]`` and ``scan_out[16:0]``.
     - scan shift run
     - passes

Second review
-------------

These cases came from a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R2-1
     - high
     - A 16-bit reciprocal ``round(65536/d)`` is too coarse. With taps 498 mV apart the code for ``e`` = 400 is 52 where exact rounding gives 51, and with taps 1,202 mV apart the code falls from 64k+65 to 64k+64 as the voltage crosses the tap.
     - Each reciprocal is a 22-bit mantissa ``M`` and a shift ``S``. With ``S = bitlength(d) + 14`` and ``M = ceil(2^(S+6)/d)`` the offset equals exact rounding for every ``d`` up to 8,191 and every ``e`` below ``d``.
     - model self-test (all 33.5 million cases); bench run arith
     - passes
   * - R2-2
     - high
     - ``comp_wr_ready`` was a function of ``comp_wr_line``, leaving 57 ps for the path at SS.
     - ``comp_wr_ready`` is a register. The port holds one beat and applies the line rules to the held beat. It takes a beat every two cycles, 1,440 of a 4,400-cycle line.
     - bench runs fill and edges (ready compared every cycle); port timing
     - passes: bench, and sign-off's setup and hold on the port paths at every corner (run 10)
   * - R2-3
     - high
     - A delayed reset released the logic and the ports together, so beats held through a reset were taken while the fill logic was still in reset.
     - The release is ordered too: the logic leaves reset first and the ports accept again two ``clk`` cycles (one ``axi_clk`` cycle) later.
     - bench run reset_sweep
     - passes
   * - R2-4
     - medium
     - A table write can be acted on by the core and then caught by a core reset. In vertical blanking the core writes a gamma knot and raises the acknowledge at one edge, and the reset blocks the slave at that same edge, before the AXI side samples the acknowledge. The plan asked for SLVERR and no change for every access in flight, yet the knot already holds the new value and the reset leaves the tables alone. Software would be told that the write failed while the next frames use the new knot.
     - The core acts on an access only at an edge before which ``r0`` to ``r4`` are low. An access that it has acted on keeps its real response and effect: the acknowledge stays up until the AXI side samples it, within two ``clk`` cycles, and the logic reset clears it only three cycles after ``r0`` rises. Only an access not yet acted on ends with SLVERR and no change. The RTL already behaved so, and the specification now says it.
     - bench runs reset_write and reset_sweep
     - passes
   * - R2-5
     - medium
     - The plan did not say which pixels in flight a change of enable or bypass reaches. A core reset clears enable while 48 pixels are in the pipeline, which has no reset. With the select near the output raw codes appear at once, and with the bit taken at the input corrected codes go on for 48 cycles and the newest pixels still need term state that the reset may have cleared. A CTRL write in mid-line raised the same question.
     - CTRL acts on a pixel only at the edge that handles it, ``n+1``, for writes and for a core reset alike. The bypass bit and the term travel with the pixel to the code assembly stage at ``n+30``, and the registers that carry the term have no reset. A CTRL write in mid-line is refused, because the window is closed. The RTL already did this. The model left the pixel handled at the reset edge open and now handles it with the state before that edge.
     - bench runs enable_change and resets (every pixel compared, the one at the reset edge included)
     - passes

Review of release 1.0
---------------------

These cases came from a reading of release 1.0's records, pictures,
constraints and flow scripts for what a chip team would refuse at hand-off
or could not change later without new base layers.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R3-1
     - high
     - The constraints set no slew limit on clock paths, so sign-off judged only the registers' clock pins. Tree buffer inputs slewed up to 222.5 ps at TT behind level-5 buffers at the SRAM columns' edges, and clock gates up to 107.9 ps.
     - Both modes limit every clock-path pin to 70 ps. Displaced tree buffers move to their loads, and clock nets over 55 ps at SS are repaired at the tree stage; clock nets route on M4 to M7.
     - sign-off's electrical check and ``make clock-slew`` on the final and Vt-recovery ECO databases (run 14)
     - open: run 14's final database passed sign-off (SIGNOFF PASS of ``signoff/dmu.toml``) and ``make clock-slew`` (58.1 ps worst at SS); its Vt-recovery ECO's sign-off did not end. Run 15, with the changes below, has not reached sign-off
   * - R3-2
     - high
     - The ``clk`` pin drove the register trunk and, over 127 um of wire, the clock gates' tree root, so the gated registers' arrival depended on the chip's clock driver.
     - A root buffer at the ``clk`` pin drives both trees, with two repeaters to the gates' tree root, and the trees are aligned at their roots before balancing.
     - sign-off's clocks check (port registers within 42.1 ps at SS, TT and FF) and ``make clock-latency`` (run 14)
     - open: run 14's final database passed sign-off's clocks check (port registers 37.7 ps from the mean at SS) and ``make clock-latency``; run 15 has not reached sign-off
   * - R3-3
     - high
     - The layout held no spare cells, so a functional fix after tape-out needed new base layers.
     - 48 spare groups of 14 RVT cells, inputs and flop clock pins tied low, dont_touch, off the clock trees and scan chains, on a grid through every region.
     - ``doc/spare_cells.txt``; sign-off's LVS and DRC with the spares in (run 14)
     - open: run 14's final database passed sign-off's DRC and LVS with the spares in; run 15 has not reached sign-off
   * - R3-4
     - medium
     - Setup +3.4 ps at SS and hold +1.0 ps at FF leave little room, and a revision of the tree can move them either way.
     - The revision closes with no negative slack in any mode or corner.
     - sign-off's slack check (run 14)
     - open: run 14's final database passed sign-off's slack check (setup +3.7 ps at SS, hold +2.3 ps at FF); run 15 has not reached sign-off

Review of the AXI reset and the clock crossing
----------------------------------------------

These cases came from a reading of the slave against the AMBA AXI protocol
specification (Reset) and of the constraints against the integration notes
(Clocks).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R4-1
     - high
     - BVALID and RVALID were cleared by the synchronized AXI reset alone, so a waiting response stayed valid for two ``axi_clk`` edges that sample ``axi_rst_n`` low.
     - Each valid register is also cleared at every edge that samples ``axi_rst_n`` low. The slave's own state follows the synchronized reset.
     - bench run axi_reset, and the per-edge check in every bench run
     - closed: sign-off's bench check passes in run 16's sign-off, whose final database passes as a whole
   * - R4-3
     - high
     - The fix of R4-1 fed the asynchronous ``axi_rst_n`` pin to the D inputs of BVALID and RVALID outside a synchronizer, so a reset that fell in their sampling window could leave either metastable at its pin (sign-off's crossing check on run 15).
     - ``axi_rst_n`` is synchronous to ``axi_clk``. Both modes' constraints give it the AXI input budget with setup and hold checks, and the timing views carry its arcs.
     - sign-off's crossing and slack checks, and the testbench's check in every run that fails when ``axi_rst_n`` changes in an odd cycle, away from an ``axi_clk`` edge
     - closed: sign-off's crossing and slack checks pass on run 16's final database
   * - R4-2
     - high
     - The paths between ``clk`` and ``axi_clk`` were timed at zero pin-to-pin skew, and the Liberty views have no arc between the two clock pins, so no timer checked the skew that the chip leaves.
     - The integration notes allow 30 ps each way, and both modes' constraints add it to the crossing paths' setup and hold uncertainty.
     - sign-off's slack check and ``make crossing-slack``
     - closed: both pass on run 16's final database
