..
   ===========================================================================
   011-closure-signoff.rst
   Sign-off of both levels after the grid and tree fixes
   ===========================================================================

=========================================================
Run 011: sign-off of both levels after the closure fixes
=========================================================

Run 010 left the top's static drop at its ring memories over its share
and three misses of the project's own checks. This run rebuilt both
levels from synthesis with the fixes below and ran the sign-off command
whole on each, partition first, with ``--record``. The partition's layout
is that of commit 5bb9884, and the top's that of commit 4ba517d.

The partition was run whole twice on the same GDS and RTL, with the same
verdict and figures. Only the second run's ``--record`` figures were kept
in ``signoff.csv``. The first whole run of the top was stopped once its
``ir`` check had failed at the partitions (section 3).

1 Changes
=========

==========================  ===================================================
Change                      Reason and effect
==========================  ===================================================
Ring-memory grid            The memories' fourteen M4 bars a rail reached the
                            grid through one 0.12 um M5 pair a memory. A macro
                            grid of M5 pairs at 0.54 um, M6 straps at 2.16 um
                            and upright M7 straps up to the strips' M8 straps
                            took the top's drop from 3.88% to about 1.1%
Ring memories 1.08 higher   Their keep-out now meets the core's north edge, so
                            no row above them is cut off from their grid
Partition tree in SLVT      The tree builder builds seven to eight levels for
                            8,100 registers whatever its settings. SLVT
                            buffers took the insertion from the partition's
                            clock pin from 335 to 339 ps to 241 to 243 ps in
                            flat timing (at most 300)
Top skew bound 40 ps        At 80 ps the builder left the partitions' clock
                            pins 55 ps apart once their trees were faster, and
                            skew across the levels reached 103.2 ps
Top route adjustments       M2 0.2 and M6 0.05 in place of 0.35 and 0.1: one
                            or two edges at the middle channel's mouth stayed
                            a track over after repair, with free tracks
Top M8 over the partitions  A grid of each partition's own lays 2.0 um M8
                            straps on its straps of the same net, with a close
                            M7 pair at its middle, and M9 repeats every 10.8 um
                            a net (section 3)
Views of both levels        LEF, netlist, SPEF, Liberty at SS, TT and FF, and
                            each mode's SDC, for the top as for the partition
GDS without dates           Two streams of one layout are now identical, so a
                            rebuilt partition equals the GDS that was signed
                            off
Bench                       Two directed items and a 513-column blank frame,
                            which catch three of the five survivors of run 010
==========================  ===================================================

The tree experiments were judged at the tree stage, from the partition's
detailed placement, one setting at a time: ``-clone_clock_gates``, a skew
bound of 60 ps, 60 ps of slew aim, a sink cluster diameter of 60 um and
BUFx24 leaves changed the insertion by at most 10 ps. LVT buffers gave
274 ps at most and SLVT 240 ps.

2 Verdicts
==========

========  ===================================  ==============
Level     Verdict                              Failing checks
========  ===================================  ==============
lrp_part  SIGNOFF PASS, 27 checks passed       none
lrp_top   SIGNOFF PASS, 29 checks passed none
========  ===================================  ==============

3 The top's drop at the partitions
==================================

Runs with ``--only`` count the partitions' power only as their Liberty
views state it, which is none, and the top passed there at 1.06% on VDD
and 0.70% on VSS. The whole run counts each partition with the 52.9 mW of
its own run, and its ``ir`` check failed: 1.76% on VDD at ``u_part1`` and
2.17% on VSS at ``u_part0``, against 1.2%. The check takes a partition's
current at the middle of each of its M6 straps. The strips' M8 phase,
which also served the partitions, put each M8 strap over the other net's
partition strap, 0.8 um off, since the grid generator centres a strap at
its offset while the script had given the lower edge. Each partition then
drew its current through 6 um of M7.

The top's via-stack check had passed, since it counted a cut of either
net. It now counts only cuts of the strap's own net and failed all 120
straps of that grid. Laying the M8 straps over the partitions in their
own grid, in phase with the partitions' straps, gave 1.27% and 1.74% in a
run of ``slack,power,ir,levels``: the nearest ground M7 strap lay 4 um
from the middle of a strap, and the M9 straps up to 11.4 um. A close pair
of M7 straps at each partition's middle, 2.0 um M8 straps over the
partitions and M9 every 10.8 um a net followed, and the whole run below
is on that grid.

4 Figures
=========

=============================  ==================  ==================
Figure                         lrp_part            lrp_top
=============================  ==================  ==================
Setup slack, func, SS          +5.7 ps             +8.1 ps
Hold slack, func, FF           +17.0 ps            +11.7 ps
Hold slack, func, SS           +47.7 ps            +40.2 ps
Setup slack, shift, SS         +4,660 ps           +453 ps
Clock skew                     34.2 ps             22.8 ps
Mean clock latency at SS       207.4 ps            388.0 ps
Port registers about the mean  18.6 ps             12.4 ps
Clock slew                     40.4 ps             27.7 ps
Static IR drop, VDD and VSS    0.77%, 0.72%        0.65%, 0.63%
Power at the workload, TT      52.9 mW             253.3 mW (1)
Cells after synthesis          26,267              17,867
Standard-cell area             6,042 um2           4,534 um2
Utilization, routed            58.0%               78.7% (2)
DRC (kit deck), router         0, 0                0, 0
Lines and branches covered     100%, 99.2%         99.9%, 99.4%
Mutants caught                 29 of 30, 20 of 20  29 of 30, 19 of 20
=============================  ==================  ==================

(1) The top's power counts each partition with the 52.9 mW of its own
run; its own cells and memories take 41.7 mW. (2) The top's utilization
counts the partitions as macros.

The top's whole run passed its ``levels`` check on the partition's second
whole run, and ``drc`` ran the kit's deck on 240 of the die's 1,197
windows, as the command draws them. The bench's RTL time in this run was
30.5 s at the top.

5 Mutants that survive
======================

Three survivors of run 010 are now caught: top draw 12 by the blank
frame, whose column count passes 512, top draw 26 by item D2, whose
admitted sums cross 2^21, and top draw 102 by item D1, two peaks inside
one window. Three survive, and each was traced through the RTL to show
that no output at the level's ports can differ.

========================================  =================================  ===================================
Draw                                      Mutant                             Why no output differs
========================================  =================================  ===================================
top 4                                     ``u_part2.u_cand_out.cand_valid``  All four partitions take the same
                                          stuck at 1                         beats in the same cycles and load
                                                                             their candidate buffers together.
                                                                             The top asks partition 2 for rows
                                                                             only after partitions 0 and 1 have
                                                                             handed over theirs, when its valid
                                                                             is already high.
top 99 Header gate of beat 5 enabled on                                      Beat 5 rewrites the header byte and
                                          every header beat                  the column mask. The byte is read
                                                                             only when the history shifts at the
                                                                             next event's beat 0, and the mask
                                                                             only at beat 5 and by the sums of
                                                                             bin beats, whose header-beat sums
                                                                             are dropped.
part 0 ``distance_step`` on every header                                     The admission it steers is read
                                          beat from beat 2                   only by the column mask at beat 5,
                                                                             and the last capture before that
                                                                             edge always takes the same totals
                                                                             and bounds, bubbles or not.
========================================  =================================  ===================================

A protocol check on the partition's candidate valid would need the
specification to forbid a high valid outside the hand-over, which it does
not state, and the top's mutant runs simulate the top as one netlist with
no partition instance to bind such a check to.

The bench's RTL time rose from 13.1 s to 37.5 s against the 40 s budget,
and a gate-level start of ``test=framing`` takes some 250 s on the
partition's netlists.

6 Own checks
============

``make checks`` on these layouts: flat timing passes in both modes (setup
+23.3 ps at SS, hold +15.9 ps at FF and +28.3 ps at SS in func), the
clock report passes every item (skew 41.3 ps inside a partition and
51.4 ps across the levels, insertion 241.9 to 243.0 ps inside a
partition, 176.4 to 186.8 ps from ``clk`` to a partition pin, 429.2 ps
to every register, port spread 25.3 ps), SLVT is 2.9% and 8.9%, aspect
1.301, channels 11.90 um, and the scan-shift run passes all 137 chains.
The clock-layer report still fails at both levels (1,646 and 2,472
segments of pin access below the trunk layers), and the routed partition
is at 58.0% against 52%. Both stand in ``signoff/pending``.
