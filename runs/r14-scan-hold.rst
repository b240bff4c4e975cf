Run 14: hold margin behind scan_in[16] before detailed routing
===============================================================

Run 14 is ``make signoff`` (8 threads a stage, 14 for the detailed route)
in a clone of main at commit ``00532b5``, on a copy of run 13's build:
synthesis, placement and the tree stage are run 13's
(``runs/r13-tied-spares.rst``), whose inputs are unchanged, and every
stage from global routing on is its own. Its flow differs from run 13's
in one place, the global-route stage's constraints: the register behind
``scan_in[16]`` (``u_axi_slave.r_data[18]``, the first flop of chain 16)
gets 40 ps of hold uncertainty on its clock pin at that stage, 30 ps over
the constraints' 10 ps.

Why: that input's delay counts from a register's clock pin at the mean
arrival of ``axi_clk``, whose tree runs through a chain of 24 delay
buffers. Launch and capture then take the chain on different derates
with no common-path credit, and routed parasitics widened the gap: on
run 12's routed database this endpoint missed hold by 18.0 ps at SS and
12.2 ps at FF after the global-route repair to the 5 ps margin, and it
alone stayed short after the ECO stage's Vt swaps (1.6 ps at SS, 5.5 ps
at FF), which sent run 12's ECO stage down its rerouting path. The ECO
stage and the later stages read the flow constraints afresh, without the
extra uncertainty.

Global route
------------

No overflow (M2 32.0%, M3 47.0%, M4 15.9%, M5 28.3%, M6 25.2%, M7 3.4%
used), 776.1 mm, 9 min. The stage log names the one clock pin that took
the uncertainty:

.. code-block:: text

   Hold uncertainty 40 ps on 1 clock pins behind scan_in[16]: u_axi_slave.r_data[18]$_SDFFE_PN0P_/CLK

After repair on global-route parasitics (``build/flow/groute_report.txt``,
timed with the extra uncertainty), two cells more than run 13:

.. code-block:: text

   Cells 59929, cell area 8901 um2, LVT 17141, RVT 35641, SLVT 7147 (11.9% SLVT, limit 25%)
   slow setup WNS    -20.9 ps  TNS     -124.1 ps  11 failing endpoints
   slow hold  WNS     13.8 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      1.3 ps  TNS        0.0 ps  0 failing endpoints

Detailed route
--------------

The router (14 threads) began at 04:40 on an otherwise idle machine.
This record was last written with the router running; nothing after it
has run.
