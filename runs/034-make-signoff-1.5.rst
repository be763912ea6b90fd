..
   ===========================================================================
   034-make-signoff-1.5.rst
   make signoff of release 1.5's layouts at both speed grades
   ===========================================================================

===================================================
Run 034: ``make signoff`` of release 1.5's layouts
===================================================

``make signoff THREADS=14`` ran at commit 7ea4235 in a clean clone with
an empty build folder, on a replaced machine (an earlier start of this
run at commit 1019cc6 was cut off with its machine and left no record).
It built both levels from the RTL to GDS and views once, ran the
sign-off command whole with ``--record`` on ``lrp_part``,
``lrp_part_1125``, ``lrp_top`` and ``lrp_top_1125``, then the four-state
run, the own checks and the 1,025-column review case. It took 1 h 6 min
38 s, the largest process held 10.3 GB, and it ended with **exit status
2**: all four sign-off configurations passed, and one own check failed
(the clock transition at SS, section 3). Release 1.5 is therefore not
signed off by ``make signoff``.

1 Verdicts
==========

=============  =====  ========================================
Config         Grade  Verdict
=============  =====  ========================================
lrp_part       941    SIGNOFF PASS, 28 checks
lrp_part_1125  888    SIGNOFF PASS, 28 checks
lrp_top        941    SIGNOFF PASS, 29 checks
lrp_top_1125   888    SIGNOFF PASS, 29 checks
Own checks     both   FAIL: clock transition (``check-clocks``)
=============  =====  ========================================

The four-state run (``bench-4state``) passed, the 1,025-column review
case (``bench-review-wrap``) passed, and every other own check passed.

2 Sign-off figures
==================

From the sign-off command's reports of this run (``report.json`` of each
configuration); run 032's figures in brackets.

Slack in ps, worst over the path groups, func mode:

=============  ==============  ==============  ==============  =====  =====  =====
Config         Setup SS        Setup TT        Setup FF        Hold   Hold   Hold
                                                               SS     TT     FF
=============  ==============  ==============  ==============  =====  =====  =====
lrp_part       +55.1 (+59.3)   +183.1          +228.1          +38.8  +27.9  +8.0 (+7.1)
lrp_part_1125  +2.1 (+6.3)     +130.1          +175.1          +38.8  +27.9  +8.0 (+7.1)
lrp_top        +27.9 (+28.8)   +136.5          +173.1          +24.5  +24.8  +10.1 (+10.3)
lrp_top_1125   +8.9 (+9.8)     +117.5          +154.1          +24.5  +24.8  +10.1 (+10.3)
=============  ==============  ==============  ==============  =====  =====  =====

Shift mode setup at SS: partition +4,688.0 ps, top +428.4 ps (941) and
+375.4 ps (888); shift hold equals func hold at each corner.

Other figures: partition 26,272 cells after synthesis, 38,386 placed,
5,950.5 um2 of cells, 36.67 mW (941) and 38.79 mW (888), worst static
drop 0.540% and 0.572%; top 18,205 cells after synthesis, 29,596 placed,
4,572.7 um2, 169.1 mW and 178.8 mW for the block, drop 0.620% and
0.657%. DRC 0 at both levels.

3 Own checks
============

- Flat timing at both grades: PASS. Setup at SS +27.9 ps (941) and
  +8.9 ps (888), hold +24.5 ps at SS and +10.1 ps at FF, shift setup
  +428.4 ps and +375.4 ps.
- Clocks at both grades: **FAIL**, 1 of 22 items. The clock transition on
  ``clk`` at SS reads 60.8 ps against at most 60 ps, at the input of the
  top's leaf buffer ``clkbuf_leaf_0__07138_`` (``BUFx12f``). Its net,
  ``clknet_2_0__f__07138_``, is driven by ``clkbuf_2_0__f__07138_``
  (``BUFx16f``) at (340.1, 180.6) um and reaches six leaf buffers; the
  failing one lies at (290.3, 143.1) um, 87 um of Manhattan distance
  from the driver on the M6 and M7 trunk. The partitions' worst clock
  pin reads 49.1 ps; ``reg_clk`` reads 45.3 ps. Every other clock item
  passed: partition skew 51.0 ps, insertion from the pin 243.5 ps and to
  the pins 204.4 to 222.2 ps, skew across the levels 81.5 ps (at most
  100 ps), insertion to every register 478.1 ps, port windows 26.7 ps
  (partitions) and 23.2 ps (top) against 47 ps and 44 ps.
- Clock-trunk layers: PASS at both levels, 119 trunk nets in the
  partition and 112 at the top, no shape below the trunk layers outside
  pin access.
- SLVT share 4.3% and 7.6%, geometry (utilization 52.04%, aspect 1.301,
  widest channel 11.898 um) and scan shift (28 and 137 chains): PASS.

The failing net is laid by the top's tree builder with the top's
stronger-driver step off (``CLOCK_STRONG_SLEW`` 0 in the top's settings,
since stronger drivers above the leaves cost the event-bus landing its
hold at FF in run 031). No mend was made or tried in this run. The
smallest mend seen is a stronger driver on this one net in the timing
ECO on the routed database, kept only while hold at FF holds; it needs
a new layout of the top and a new ``make signoff``, which run 035 gives.

4 Not run
=========

The release bars and ``make handoff`` were not run. ``make pictures``
was not run on these layouts, so the committed pictures are release
1.4's.
