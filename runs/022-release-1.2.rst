..
   ===========================================================================
   022-release-1.2.rst
   Release 1.2: power against release 1.1, release bars and hand-off
   ===========================================================================

==============================================================
Run 022: release 1.2 against release 1.1, and the release bars
==============================================================

Release 1.2 is the design of commit 4ebdfca, laid out and signed off by
``make signoff`` in run 020. This record sets its figures beside those of
release 1.1 (run 017), by group and unit, gives each loss and its cause,
and records the release runs, the equivalence against release 1.1 and the
hand-off, all in the clean clone of run 020.

1 Power by group
================

The sign-off command's power check at TT on ``test=workload`` (mW),
grouped by ``make power-report``:

======================  ========  ========  ========  ========
Group                   Part 017  Part 020  Top 017   Top 020
======================  ========  ========  ========  ========
Clock tree              2.544     2.598     3.811     3.653
Registers               5.138     5.054     6.337     6.367
Combinational           1.181     1.172     1.284     1.278
Memories, Liberty       24.027    8.012     23.947    4.632
Memories, fixed figure  20.000    20.000    6.400     6.400
Partitions, own runs                        211.562   147.346
All                     52.891    36.836    253.341   169.677
======================  ========  ========  ========  ========

The block draws 83.7 mW less, 33.0%, and the power that is not a
memory's fixed figure falls from 166.9 to 83.3 mW. The memories' Liberty
figure is their clock pins' energy on each edge, which now come on 30.2%
of the cycles in a partition and on 14.8% to 16.5% at the top. The
partition's clock tree gains 0.054 mW for its eight gates; the top's
loses 0.158 mW, because its eight memory gates stand where eight
``BUFx12f`` leaf buffers ran on every cycle.

2 Power by unit
===============

Cells with a hierarchical name belong to their unit, flow cells to the
unit their output reaches first (run 018, section 2); the memories' fixed
figures are left out (mW).

=========================  ========  ========  ========  ========
Unit                       Part 017  Part 020  Top 017   Top 020
=========================  ========  ========  ========  ========
``g_row`` (memories)       25.609    9.519
``u_in``                   2.162     2.153
``g_nsum``                 0.855     0.851
own registers              0.832     0.819     0.047     0.047
``g_peaks``                0.585     0.587
``u_cand_out``             0.017     0.018
no unit                    0.287     0.292     0.101     0.124
``g_ring`` (memories)                          24.469    5.159
``u_ev_land``                                  3.264     3.217
``u_score``                                    1.659     1.688
``u_emit``                                     0.709     0.713
``u_predict``                                  0.359     0.362
``u_regs``                                     0.312     0.318
``u_dmi``                                      0.254     0.253
``u_collect``                                  0.240     0.240
``u_gate``                                     0.142     0.145
``u_reg_if`` and resets                        0.012     0.012
Clock tree                 2.544     2.598     3.811     3.653
=========================  ========  ========  ========  ========

Every unit but the memories' rows and slots stays within 0.03 mW.

3 Timing, cells and area
========================

Worst slack by mode and corner is that of run 019, section 2: setup at SS
+18.6 ps in the partition (run 017: +8.7) and +11.9 ps at the top
(+3.3); hold at FF +17.0 ps (+16.9) and +15.0 ps (+13.7). The losses and
their causes:

==============================  =========  =========  ======================================================
Figure                          Run 017    Run 020    Cause
==============================  =========  =========  ======================================================
Partition hold, SS              +48.4 ps   +45.1 ps   A scan path into ``u_in``'s header registers. The
                                                      partition was placed and stitched anew on the new
                                                      netlist, so the chains' neighbours changed.
Partition hold, TT              +31.5 ps   +30.9 ps   The same new placement and hold repair.
Top setup, FF                   +161.4 ps  +160.7 ps  The input path ``ev_data`` to ``u_ev_land``, placed
                                                      anew.
Partition skew (sign-off)       36.3 ps    42.2 ps    The tree built anew on the new netlist, about 10 ps
                                                      faster at its mean.
Top skew (sign-off)             27.9 ps    43.4 ps    The top's tree built on the partition's new views.
Part port registers, spread     18.5 ps    20.2 ps    As above; limit 47 ps.
Top port registers, spread      12.9 ps    19.2 ps    As above; limit 47 ps.
Data slew, top                  89.4 ps    108.5 ps   The scan enable at a ``u_collect`` gate's ``SE`` pin;
                                                      limit 120 ps.
Flat skew across levels (own)   52.5 ps    82.4 ps    The partitions' registers 16 to 32 ps ahead of the
                                                      top's; limit 100 ps.
Flat port spread (own)          23.1 ps    44.5 ps    The same; limit 47 ps.
Flat hold, ``shift``, SS (own)  +13.3 ps   +8.2 ps    Scan paths placed anew, as in the partition.
==============================  =========  =========  ======================================================

==========================  ==========  ==========  ==========  ==========
Figure                      Part 017    Part 020    Top 017     Top 020
==========================  ==========  ==========  ==========  ==========
Cells after synthesis       26,267      26,165      18,050      18,026
Cells placed (sign-off)     39,429      38,588      29,986      30,992
Cell area (sign-off), um2   6,042       5,974       4,569       4,687
Placed utilization          51.98%      51.98%
Routed utilization          57.99%      57.66%      78.76%      78.86%
==========================  ==========  ==========  ==========  ==========

The partition's placed utilization stays inside 52 +- 1%, so the outline
and pins of release 1.1 stand, and both abstracts are identical. The top
gained about 1,000 cells, most of them hold buffers in front of
``u_collect``, whose registers take the partitions' candidate outputs
(run 019, section 2).

4 Equivalence, bench and mutants
================================

``make equiv-base`` on the layouts of run 020: both routed netlists are
EQUIVALENT to release 1.1's RTL, the partition at 871 compare points with
8 boxes, the top at 1,613 with 12 (8 ring wrappers and the partitions),
each memory and its gate folded into a box of its wrapper after the
folding script found the gate enabled by the memory's ``ce_in``. The
54,868 and 102,268 cells that the checker dropped are the fill, decap and
tap cells of the two layouts. The sign-off command's own equivalence and
RTL checks passed on release 1.2's RTL.

The locked bench passed at both levels, on the RTL and at gate level
(``bench`` and ``gatesim`` of run 020). Coverage is 100% of lines and
99.2% of branches in the partition and 99.6% and 99.3% at the top.
Mutants: 29 of 30 and 20 of 20 in the partition, 29 of 30 and 19 of 20 at
the top; the survivors are the known partition draw 0 and top draws 4
and 101. The top's notes show 18 and 92 draws set aside by rule, as
changing only a memory's idle pins, unused reads or word order. The
memory-edge bench (``make bench-memory``) passes its 18 runs.

5 Release runs and hand-off
===========================

In the clean clone of run 020, the sign-off command then ran whole on
each level with ``--release``, at the release bars with nothing open:

==========  ========================================  ================  ===========
Level       Verdict                                   Record check      Time
==========  ========================================  ================  ===========
lrp_part    SIGNOFF PASS, 29 checks                   16 of 16 items    24 min 27 s
lrp_top     SIGNOFF PASS, 30 checks                   17 of 17 items    58 min 29 s
==========  ========================================  ================  ===========

The record check found the figures that run 020 had recorded in
``runs/signoff.csv``.

The partition's clock-trunk layer report fails, so the hand-off rule asks
for its row in ``signoff/pending``. The clone was moved on to commit
2ced260, whose flow inputs equal those of 4ebdfca and which adds that row,
the analysis and equivalence scripts and documents, and ``make handoff``
passed there: 22 files of 232 MB and ``MANIFEST.csv``. Both sign-off
reports matched the commit's files (31 and 35 inputs), and the manifest
notes the clock-layer verdicts as ``lrp_part FAIL (pending), lrp_top
PASS``.

``make equiv-base`` and ``make power-report`` ran on the build folder of
the clone from the main checkout, whose scripts are those of the clone's
commit and later.

6 Memory clock transition
=========================

After the release runs, a timer session of our own read the sign-off
layouts and SS parasitics of runs 017 and 020 with the SS libraries, propagated
``clk`` from a 30 ps edge at its pin, and reported the transition at each
memory's clock pin (no derates):

==========  ==================  ==================  ====================
Level       Release 1.1 (017)   Release 1.2 (020)   Driver in release 1.2
==========  ==================  ==================  ====================
lrp_part    24.5 ps             54.9 ps             ``ICGx4``, SLVT
lrp_top     33.2 ps             78.0 ps             ``ICGx4``, RVT
==========  ==================  ==================  ====================

The top's eight memory clock pins exceed the 60 ps clock transition limit.
The sign-off command did not flag them: its clock-slew item counts the
registers' clock pins (27.8 ps at the top), and its electrical check
judged the gated nets against the 120 ps data limit. A stronger gate, or
a leaf buffer after the gate, is the fix for a later release; it stays
open here.
