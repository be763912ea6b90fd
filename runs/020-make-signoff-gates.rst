..
   ===========================================================================
   020-make-signoff-gates.rst
   make signoff with the memory clock gates: one trunk stack left
   ===========================================================================

============================================================
Run 020: make signoff with the memory clock gates, one stack
============================================================

``make signoff`` ran in a clean clone of commit 4ebdfca with an empty
build folder. It rebuilt both levels to GDS (the layouts equal those of
run 019, as the flow repeats exactly at its fixed thread count), ran the
sign-off command whole on each level with ``--record``, and ran the own
checks. It took 1 h 47 min 31 s and ended with exit status 2, because one
own check failed.

==========  ========================================  ==========================
Level       Sign-off verdict                          Own checks
==========  ========================================  ==========================
lrp_part    SIGNOFF PASS, 28 checks                   clock-trunk layers FAIL
lrp_top     SIGNOFF PASS, 29 checks                   all pass
==========  ========================================  ==========================

The slack of both levels is that of run 019, section 2. The power check
gave 36.84 mW for the partition and 169.68 mW for the block (run 017:
52.89 and 253.34), and the static drop 0.50% and 0.53% in the partition
and 0.58% and 0.54% at the top (VDD, VSS). The equivalence of both routed
netlists with release 1.1's RTL (``make equiv-base``) passed on these
layouts.

1 The trunk stack left
======================

The clock-trunk layer report found 8 shapes outside pin access in the
partition (M3 2, M4 4, V3 1, V4 1), one via stack onto the input of
``clkbuf_leaf_51_clk`` (``BUFx12f``, at 62.748, 102.060, outline up to
102.330). The trunk net ``clknet_3_8__f_clk`` runs on M5 at x = 62.796
from y = 101.904 to 104.284, over the cell's input pin, yet the router
dropped its stack at the M5 wire's lower end, 0.15 um below the cell, and
jogged up on M3 for 0.189 um into the pin. The trunk ECO stage found the
cell with seven others and mended the seven. For this one, shifts of 0,
+-1 and +-2 sites each left the same 8 shapes (+-3 and +-4 sites were
taken by neighbours), and taking up the nets within 0.3 um of the pin in
place of 0.1 um changed nothing.

Mirrored in place (orientation MY), the cell's input pin lies under
another M5 track, and the stage's trial left it clean. Run on this run's
ECO database with that try added, the stage mended all 8 cells (4 moved or
mirrored), with no router marker, no antenna fault and no wiring fault,
setup at SS +17.7 ps and hold at FF +16.3 ps. Commit 24c01c2 added that
try to the stage, and run 021 built both levels with it: the partition's
report was clean, but the top then stopped at global routing, and the
commit was reverted. Release 1.2 is this run's layouts, with the stack
listed as open.

2 Other figures
===============

Every other own check passed: flat timing (``func`` setup +28.9 ps at SS,
hold +14.7 ps at SS and +15.5 ps at FF; ``shift`` setup +461.6 ps, hold
+8.2 ps at SS), the clock report, the SLVT share (3.1% and 9.8%), the
partition's placed utilization (51.98%) and aspect (1.301), the channels
(11.898 um), the four-state run and the scan-shift run of all 137 chains.
The clock report's flat figures moved against run 017: the partition's
insertion from its pin fell from 243.0 to 229.9 ps, the skew across the
levels rose from 52.5 to 82.4 ps (limit 100) and the port registers' spread
about their mean from 23.1 to 44.5 ps (limit 47), its worst register in
``u_collect``. The partition's tree came out faster on the new netlist
(section 2 of run 019), and the top's tree clocked the partition pins
about 10 ps earlier than in run 017 (its shortest latency at the tree
stage 195.6 ps against 205.9 ps), so the partitions' registers lie further
ahead of the top's.
