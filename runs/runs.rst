Runs
====

Setup at SS (0.63 V, 100 C), hold at SS unless noted, with 5% OCV, 10% on the
SRAMs and the specification's uncertainty. Clocks are ideal before the tree.

=== =========== ========= ========== ========== ========== ======== ===== ============== ========================
Run Commit      Stage     clk WNS    clk TNS    Hold WNS   Overflow DRC   Area (um2)     Record
=== =========== ========= ========== ========== ========== ======== ===== ============== ========================
1   e5ac1a0     placement -1.0 ps    -1.2 ps    -6.1 ps    0.100    n/a   7,866 + 16,758 r01-trial-place.rst
2   cd6dbef     tree      -46.8 ps   -415.7 ps  +5.8 ps FF n/a      n/a   n/a            r02-clock-tree-groute.rst
2   cd6dbef     groute    -133.6 ps  -4946.5 ps -19.3 ps   0        n/a   9,218 + 16,758 r02-clock-tree-groute.rst
2   cd6dbef     droute    stopped    stopped    stopped    n/a      23968 n/a            r02-clock-tree-groute.rst
3   b58d414     placement -5.6 ps    -14.7 ps   -1.9 ps    0.099    n/a   7,887 + 16,758 r03-fences-tree-groute.rst
3   9d6c644     tree      -21.6 ps   -75.1 ps   -3.6 ps FF n/a      n/a   n/a            r03-fences-tree-groute.rst
3   9d6c644     groute    -287.6 ps  -135107 ps -154.8 FF  0        n/a   8,875 + 16,758 r03-fences-tree-groute.rst
3   9d6c644     droute    n/a        n/a        n/a        n/a      3860  n/a            r03-fences-tree-groute.rst
3   5d5b218     final     -275.9 ps  -41755 ps  -132.3 FF  n/a      4698  8,875 + 16,758 r03-route-signoff.rst
4   875366d     placement -0.1 ps    -0.1 ps    -5.2 ps    0.0999   n/a   7,764 + 16,758 r04-read-register.rst
4   875366d     tree      +4.5 ps    0.0 ps     +1.3 ps FF n/a      n/a   n/a            r04-read-register.rst
4   875366d     groute    -150.5 ps  -14340 ps  -90.2 FF   0        n/a   8,594 + 16,758 r04-read-register.rst
4   52a2420     final     -95.6 ps   -4999 ps   -78.8 FF   n/a      2824  8,594 + 16,758 r04-read-register.rst
5   15296b6     placement -4.5 ps    -87.6 ps   0.0 ps     0.2006   n/a   7,939 + 16,758 r05-placement-route.rst
5   8c1e979     tree      -29.9 ps   -136.0 ps  +1.5 ps FF n/a      n/a   n/a            r05-placement-route.rst
5   8c1e979     groute    -58.9 ps   -772.2 ps  -8.6 FF    0        n/a   8,895 + 16,758 r05-placement-route.rst
5   8c1e979     final     -37.5 ps   -168.8 ps  -12.4 FF   n/a      2300  8,895 + 16,758 r05-placement-route.rst
6   dc02873     placement -3.4 ps    -52.3 ps   0.0 ps     0.2006   n/a   7,944 + 16,758 r06-table-spread.rst
6   dc02873     tree      -24.3 ps   -34.1 ps   +1.8 ps FF n/a      n/a   n/a            r06-table-spread.rst
6   dc02873     groute    -22.8 ps   -65.7 ps   +1.0 FF    0        n/a   8,995 + 16,758 r06-table-spread.rst
6   dc02873     droute    n/a        n/a        n/a        n/a      0     n/a            r06-table-spread.rst
6   dc02873     final     -9.5 ps    -9.5 ps    -8.3 FF    n/a      0     8,995 + 16,758 r06-table-spread.rst
6   5261729     eco       +3.1 ps    0.0 ps     +2.0 FF    n/a      0     8,995 + 16,758 r06-eco.rst
8   80dbeb0     placement -3.8 ps    -58.4 ps   0.0 ps     0.1318   n/a   7,940 + 16,758 r08-m7-straps.rst
8   80dbeb0     tree      -36.9 ps   -115.4 ps  +2.7 ps FF n/a      n/a   n/a            r08-m7-straps.rst
8   80dbeb0     groute    -65.6 ps   -457.8 ps  +3.4 FF    0        n/a   8,789 + 16,758 r08-m7-straps.rst
8   80dbeb0     droute    n/a        n/a        n/a        n/a      0     n/a            r08-m7-straps.rst
8   2facd0c     eco       -25.9 ps   -56.0 ps   +2.0 FF    n/a      0     8,789 + 16,758 r08-m7-straps.rst
9   c12fc49     tree      -7.6 ps    -26.3 ps   +4.8 ps FF n/a      n/a   n/a            r09-useful-skew.rst
9   c12fc49     groute    -44.0 ps   -250.3 ps  +0.2 FF    0        n/a   8,776 + 16,758 r09-useful-skew.rst
9   c12fc49     droute    -19.4 ps   -68.0 ps   -5.1 FF    n/a      0     8,776 + 16,758 r09-useful-skew.rst
9   13d4313     eco       -15.0 ps   -39.2 ps   +1.7 FF    n/a      0     8,776 + 16,758 r09-useful-skew.rst
9   38904a1     eco       +3.4 ps    0.0 ps     +2.0 FF    n/a      0     8,776 + 16,758 r09-useful-skew.rst
9   38904a1     signoff   +3.4 ps    0.0 ps     +1.0 FF    n/a      0     8,776 + 16,758 r09-useful-skew.rst
10  76803d4     groute    -44.0 ps   -250.3 ps  +0.2 FF    0        n/a   8,776 + 16,758 r10-release.rst
10  76803d4     droute    -19.4 ps   -68.0 ps   -5.1 FF    n/a      0     8,776 + 16,758 r10-release.rst
10  76803d4     eco       +3.4 ps    0.0 ps     +2.0 FF    n/a      0     8,776 + 16,758 r10-release.rst
10  76803d4     signoff   +3.4 ps    0.0 ps     +1.0 FF    n/a      0     8,776 + 16,758 r10-release.rst
11  a9b4e9d     groute    -44.0 ps   -250.3 ps  +0.2 FF    0        n/a   8,776 + 16,758 r11-main.rst
11  a9b4e9d     eco       +3.4 ps    0.0 ps     +2.0 FF    n/a      0     8,776 + 16,758 r11-main.rst
11  a9b4e9d     signoff   +3.4 ps    0.0 ps     +1.0 FF    n/a      0     8,776 + 16,758 r11-main.rst
12  4774e55     tree      -13.0 ps   -14.3 ps   +5.0 FF    n/a      n/a   n/a            r12-base-revision.rst
12  4774e55     groute    -38.5 ps   -251.9 ps  +5.0 FF    0        n/a   8,842 + 16,758 r12-base-revision.rst
12  4774e55     droute    -10.7 ps   -25.6 ps   -18.0 ps   n/a      0     8,842 + 16,758 r12-base-revision.rst
13  6d77a38     tree      -3.2 ps    -4.6 ps    +4.6 FF    n/a      n/a   n/a            r13-tied-spares.rst
13  6d77a38     groute    -20.9 ps   -124.1 ps  +1.3 FF    0        n/a   8,900 + 16,758 r13-tied-spares.rst
14  00532b5     groute    -20.9 ps   -124.1 ps  +1.3 FF    0        n/a   8,901 + 16,758 r14-scan-hold.rst
14  00532b5     droute    +3.7 ps    0.0 ps     -3.9 FF    n/a      0     8,901 + 16,758 r14-scan-hold.rst
14  ebc53c6     eco       +3.7 ps    0.0 ps     +2.3 FF    n/a      0     8,901 + 16,758 r14-scan-hold.rst
15  abcd90b     tree      -28.4 ps   -228.7 ps  +2.1 ps FF n/a      n/a   n/a            r15-axi-reset-skew.rst
15  abcd90b     groute    +3.4 ps    0.0 ps     +1.7 FF    0        n/a   8,813 + 16,758 r15-axi-reset-skew.rst
15  abcd90b     droute    -32.1 ps   -32.7 ps   -10.8 FF   n/a      0     8,813 + 16,758 r15-axi-reset-skew.rst
15  abcd90b     eco       -16.1 ps   -102.7 ps  +1.9 FF    n/a      0     8,843 + 16,758 r15-axi-reset-skew.rst
15  4bdb881     eco       +3.2 ps    0.0 ps     +1.9 FF    n/a      0     8,843 + 16,758 r15-axi-reset-skew.rst
16  ca1f639     groute    +3.4 ps    0.0 ps     +1.7 FF    0        n/a   8,813 + 16,758 r16-sync-axi-reset.rst
16  15698d0     eco       +3.2 ps    0.0 ps     +0.7 FF    n/a      0     8,813 + 16,758 r16-sync-axi-reset.rst
16  9f6c93d     signoff   +3.2 ps    0.0 ps     +0.7 FF    n/a      0     8,813 + 16,758 r16-sync-axi-reset.rst
=== =========== ========= ========== ========== ========== ======== ===== ============== ========================

Area is standard cells plus SRAMs. Overflow is the global placer's or router's. The detailed-route DRC count is the router's own: run 2's after its first iteration, when it was stopped in its second, and run 3's droute row after the third iteration of a first detailed route that stopped in its fourth. Run 3's final row comes from a second detailed route of the same global-routed database, bounded at two iterations, with hold at FF. Run 3's global-route figures are before any repair on global-route parasitics. Run 5's final row comes from a detailed route bounded at two iterations on the command line, since the flow's unbounded route could not end within the session. Run 6's router ran to its own end, unbounded, and its final row is without the ECO stage. Its eco row is the ECO stage's Vt swaps on that routed database, with the route stage's wiring unchanged. Run 8's eco row is the ECO stage's Vt swaps on its routed database, written with the route stage's wiring although setup still missed (a copy of the stage's script with that condition forced), and its final database and whole sign-off come from that. Run 9 starts from run 8's placed database, whose inputs it shares, so it has no placement row of its own. Run 9's droute row is on the routed database's extracted parasitics, as the ECO stage reads them, before its swaps. Its first eco row is the ECO stage's rerouting path (repair, then a second detailed route), its second the stage with the clock and slew swaps, which kept the route stage's wiring. Its signoff row is sign-off's own figures on the final database (SIGNOFF PASS). Run 10 is ``make signoff`` from a clean checkout of commit ``76803d4`` (release 1.0): every stage from synthesis on, with the pinned thread counts, and it repeats run 9's figures at every stage; its signoff row holds for both sign-off configurations and their ``--release`` runs. Run 11 is ``make signoff`` from a clean checkout of commit ``a9b4e9d`` on main after release 1.0, whose flow equals release 1.0's; it repeats run 10's figures at every stage, and its signoff row holds for both configurations. Run 12 is ``make signoff`` in a clone of main for release 1.1: synthesis to placement at commit ``a497c09``, the tree stage on from commit ``4774e55`` (its record says why), with the spare cells in. Its ECO stage was stopped in its rerouting path's second detailed route (the first had stopped with DRT-1231), so it has no row after droute. Run 13 is ``make groute``, then ``make signoff``, in a fresh clone of commit ``6d77a38``, whose flow differs from run 12's only in the spare flops' clock pins, tied low. It ended with the machine's session in its detailed route's second iteration. Run 14 is ``make signoff`` in a clone of commit ``00532b5`` on a copy of run 13's build up to the tree stage, with 30 ps more hold margin at the register behind ``scan_in[16]`` in the global-route stage only. Its droute row is on the routed database's extraction as the ECO stage reads it, and its eco row is the ECO stage's third pass, with the launch-side clock swaps for hold, at commit ``ebc53c6``, which adds them (run 14's clone carried the same change uncommitted). Run 15 is ``make final`` in a fresh clone of main on a new machine, with the AXI reset change and the 30 ps crossing skew: synthesis to placement at commit ``db25885``, the tree stage on at ``abcd90b`` (its record says why). Its droute row is on the routed database's extraction as the ECO stage reads it. Its first eco row is the ECO stage's rerouting path, on its own extraction, and its second the stage's second pass of commit ``4bdb881``, run by hand on that database. Run 16 is ``make final`` in a fresh clone of main on a new machine with ``axi_rst_n`` synchronous to ``axi_clk``: synthesis to the route stage at commit ``ca1f639``, the ECO stage on at ``15698d0``, and sign-off at ``9f6c93d`` (its record says why). Its eco row is the ECO stage's Vt swaps with the route stage's wiring, hold as in the final stage's report, and its signoff row is sign-off's own figures on the final database (SIGNOFF PASS of ``signoff/dmu.toml``).
