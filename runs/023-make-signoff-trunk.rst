..
   ===========================================================================
   023-make-signoff-trunk.rst
   make signoff after release 1.2, with the trunk and routing fixes
   ===========================================================================

=============================================================
Run 023: make signoff with the trunk and global-route fixes
=============================================================

After release 1.2, the trunk ECO's mirror try came back (commit f218026),
and the global-route stage now routes every net again where the
incremental route after repair leaves an edge over its adjusted capacity
(commit 9ab2a30). ``make signoff`` ran in a clean clone of 9ab2a30 with an
empty build folder. It took 1 h 34 min 32 s and ended with exit status 0.

==========  ========================================  ==========================
Level       Sign-off verdict                          Own checks
==========  ========================================  ==========================
lrp_part    SIGNOFF PASS, 28 checks                   all pass
lrp_top     SIGNOFF PASS, 29 checks                   all pass
==========  ========================================  ==========================

The partition's trunk ECO mended all 8 cells (4 moved, 1 mirrored), and
its layout equals release 1.2's in every sign-off figure but one (shift
setup at FF +4,844.3 ps against +4,844.2). The top's incremental global
route left one edge over its adjusted capacity; routing every net again
left none. The clock-trunk layer report passes at both levels (partition
105 trunk nets, 5,978 pin-access shapes and no other; top 76 nets, 6,543
and none).

=================================  ============  ============
Figure, ``lrp_top``                Run 020       Run 023
=================================  ============  ============
Setup slack, ``func``, SS          +11.9 ps      +10.0 ps
Hold slack, ``func``, FF           +15.0 ps      +13.9 ps
Hold slack, ``func``, SS           +31.3 ps      +30.0 ps
Setup slack, ``shift``, SS         +420.6 ps     +419.3 ps
Power at the workload, TT          169.68 mW     169.61 mW
Drop, VDD and VSS                  0.58, 0.54%   0.58, 0.53%
Cells placed (sign-off)            30,992        30,884
Cell area (sign-off)               4,687 um2     4,660 um2
SLVT share (own)                   9.8%          6.8%
Flat port spread (own)             44.5 ps       40.7 ps
Flat skew across levels (own)      82.4 ps       82.0 ps
Memory clock transition, SS (own)  78.0 ps       77.6 ps
=================================  ============  ============

The top was laid out anew on the partition's views, which changed with
the rerouted nets around the mirrored cell; its setup at SS lost 1.9 ps
and its hold at FF 1.1 ps, all within the limits. Flat timing passed
(``func`` setup +28.9 ps, hold +16.7 ps at SS and +15.2 ps at FF;
``shift`` setup +461.6 ps, hold +10.4 ps at SS). The top's memory clock
pins still see up to 77.6 ps (run 022, section 6).

These layouts have had no release run and no hand-off; release 1.2
remains run 020's layouts.
