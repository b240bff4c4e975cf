Runs
====

Setup at SS (0.63 V, 100 C), hold at SS unless noted, with 5% OCV, 10% on the
SRAMs and the specification's uncertainty. Clocks are ideal before the tree.

=== =========== ========= ========== ========== ========== ======== ===== ============== ========================
Run Commit      Stage     clk WNS    clk TNS    Hold WNS   Overflow DRC   Area (um2)     Record
=== =========== ========= ========== ========== ========== ======== ===== ============== ========================
1   e5ac1a0     placement -1.0 ps    -1.2 ps    -6.1 ps    0.100    n/a   7,866 + 16,758 r01-trial-place.rst
=== =========== ========= ========== ========== ========== ======== ===== ============== ========================

Area is standard cells plus SRAMs. Overflow is the global placer's.
