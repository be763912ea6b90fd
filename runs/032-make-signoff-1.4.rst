..
   ===========================================================================
   032-make-signoff-1.4.rst
   make signoff of release 1.4's layouts at both speed grades
   ===========================================================================

=====================================================
Run 032: ``make signoff`` of release 1.4's layouts
=====================================================

``make signoff THREADS=14`` ran at commit 9bc4f4c in a clean clone with
an empty build folder. It built both levels from the RTL to GDS and views
once at the flow's fixed four threads, ran the sign-off command whole
with ``--record`` on ``lrp_part``, ``lrp_part_1125``, ``lrp_top`` and
``lrp_top_1125`` in that order, one at a time at 14 threads, then the
four-state run, every own check at both grades and the 1,025-column
review case. It took 2 h 30 min 31 s and ended with exit status 0;
the largest process held 9.9 GB.

The layouts carry run 031's changes: routed timing on the sign-off
extraction, at most one memory branch on a parent clock net and stronger
drivers above the leaves in the partition, and clock cells at the
partition's row ends moved onto the grid's via stacks. An earlier
``make signoff`` at commit b8ece13, without the last change, passed
``lrp_part`` and failed ``lrp_part_1125`` on static drop (VSS 0.803%
against 0.8%), and was stopped there (run 031, section 3.1).

1 Verdicts
==========

The table gives each configuration's verdict. Each pair of runs read the
same layout files, and the top's ``levels`` check read the partition's
run of its own grade.

=============  =====  ========================================  ===========
Config         Grade  Verdict                                   Time
=============  =====  ========================================  ===========
lrp_part       941    SIGNOFF PASS, 28 checks                   16.5 min
lrp_part_1125  888    SIGNOFF PASS, 28 checks                   19 min
lrp_top        941    SIGNOFF PASS, 29 checks                   41.5 min
lrp_top_1125   888    SIGNOFF PASS, 29 checks                   37.5 min
=============  =====  ========================================  ===========

2 Slack by mode and corner
==========================

Worst slack in ps of each mode and corner, with run 028's figure in
brackets. Hold does not depend on the period, so it is the same at both
grades of a level.

=============  =====  ======  ======  =======================  ====================
Config         Grade  Mode    Corner  Setup                    Hold
=============  =====  ======  ======  =======================  ====================
lrp_part       941    func    SS      +59.3 (+61.0)            +32.7 (+42.8)
lrp_part       941    func    TT      +185.7 (+194.9)          +29.4 (+30.6)
lrp_part       941    func    FF      +231.8 (+247.6)          +7.1 (+10.3)
lrp_part       941    shift   SS      +4,686.8 (+4,689.8)      +32.7 (+42.8)
lrp_part       941    shift   TT      +4,787.9 (+4,791.5)      +29.4 (+30.6)
lrp_part       941    shift   FF      +4,833.6 (+4,834.5)      +7.1 (+10.3)
lrp_part_1125  888    func    SS      +6.3 (+8.0)              +32.7 (+42.8)
lrp_part_1125  888    func    TT      +132.7 (+141.9)          +29.4 (+30.6)
lrp_part_1125  888    func    FF      +178.8 (+194.6)          +7.1 (+10.3)
lrp_part_1125  888    shift   SS      +4,686.8 (+4,689.8)      +32.7 (+42.8)
lrp_part_1125  888    shift   TT      +4,787.9 (+4,791.5)      +29.4 (+30.6)
lrp_part_1125  888    shift   FF      +4,833.6 (+4,834.5)      +7.1 (+10.3)
lrp_top        941    func    SS      +28.8 (+25.6)            +26.7 (+20.6)
lrp_top        941    func    TT      +138.2 (+130.5)          +22.0 (+20.9)
lrp_top        941    func    FF      +178.7 (+169.6)          +10.3 (+5.8)
lrp_top        941    shift   SS      +447.4 (+409.6)          +26.7 (+20.6)
lrp_top        941    shift   TT      +599.7 (+575.1)          +22.0 (+20.9)
lrp_top        941    shift   FF      +674.6 (+654.5)          +10.3 (+5.8)
lrp_top_1125   888    func    SS      +9.8 (+6.6)              +26.7 (+20.6)
lrp_top_1125   888    func    TT      +119.2 (+111.5)          +22.0 (+20.9)
lrp_top_1125   888    func    FF      +159.7 (+150.6)          +10.3 (+5.8)
lrp_top_1125   888    shift   SS      +394.4 (+356.6)          +26.7 (+20.6)
lrp_top_1125   888    shift   TT      +546.7 (+522.1)          +22.0 (+20.9)
lrp_top_1125   888    shift   FF      +621.6 (+601.5)          +10.3 (+5.8)
=============  =====  ======  ======  =======================  ====================

The partition's hold at FF binds on the edge-row inputs (``edge_w_in``
and ``edge_e_in`` into ``rows_q[0]`` and ``rows_q[8]``), whose setup at
SS binds at 888 ps as well: the ECO's hold repair stops there rather than
take setup below its margin, so the flow's 15 ps hold margin is not
reached. The flow's own reading on the sign-off extraction was +6.2 ps
(the final stage) against +7.1 ps at sign-off. The top's hold at FF binds on the event-bus landing
(``ev_data`` into ``u_ev_land``), where its ECO read +10.8 ps on the
sign-off extraction against +10.3 ps at sign-off (run 028: +9.9 ps in the
flow against +5.8 ps).

3 Other figures
===============

Figures of the sign-off command's whole runs, with run 028's figure in
brackets. The layout figures are the same in both configurations of a
level.

=================================  ===========================  ===========================
Figure                             ``lrp_part``                 ``lrp_top``
=================================  ===========================  ===========================
Cells after synthesis              26,272 (26,272)              17,937 (18,003)
Cells placed                       38,499 (38,417)              29,275 (29,091)
Standard-cell area                 5,954.1 um2 (5,948.9)        4,539.3 um2 (4,511.4)
Utilization, routed                57.56% (57.53%)              78.73% (78.71%)
Clock skew                         44.4 ps (42.3)               29.4 ps (38.3)
Mean clock latency at SS           203.0 ps (200.3)             395.7 ps (427.3)
Port registers about the mean      23.1 ps (22.3)               20.2 ps (21.2)
Clock slew at registers, TT        36.6 ps (39.3)               28.8 ps (27.3)
Data slew, worst                   79.0 ps (77.1)               101.1 ps (92.0)
Power at 941 ps, TT                36.62 mW (36.59)             168.63 mW (168.62)
Power at 888 ps, TT                38.73 mW (38.70)             178.36 mW (178.35)
Drop at 941 ps, VDD and VSS        0.52%, 0.54% (0.64, 0.68)    0.57%, 0.62% (0.58, 0.57)
Drop at 888 ps, VDD and VSS        0.56%, 0.57% (0.68, 0.72)    0.61%, 0.65% (0.61, 0.60)
Event period at the workload       1,086 cycles                 1,086 cycles
Coverage, lines and branches       100%, 99.2%                  99.6%, 99.3%
Mutants caught, all and control    29 of 30, 20 of 20           29 of 30, 19 of 20
DRC (kit deck), router             0, 0                         0, 0
=================================  ===========================  ===========================

The partition's worst drop moved from row 5's write-gate root to the row
ends of x = 108.16 um (``clkbuf_0__08648_`` on VSS, ``_28667_`` on VDD).
The top's worst points are leaf buffers (``clkbuf_leaf_17_clk`` on VDD,
``clkbuf_leaf_64_clk`` on VSS), and its drop rose by 0.05% on VSS. The
top's worst data slew is the scan enable at a collection bank's clock
gate. The top's synthesis reads the partition's new timing views, and
gave 66 cells fewer.

4 Own checks
============

The own checks at the end of ``make signoff`` read as follows, with run
028's figure in brackets where the check read it the same way. Run 030
changed the flat check's inputs and run 031 split the clock transition
by level, so run 028's flat and transition figures are not comparable.

==================================  ======================  ======================
Check                               941 ps                  888 ps
==================================  ======================  ======================
Flat timing, ``func``, setup at SS  +28.8 ps                +9.8 ps
Flat timing, ``func``, hold at SS   +26.7 ps                +26.7 ps
Flat timing, ``func``, hold at FF   +10.3 ps (+13.1)        +10.3 ps
Flat timing, ``shift``, setup, SS   +447.4 ps               +394.4 ps
Flat timing, ``shift``, hold, SS    +26.7 ps                +26.7 ps
Flat timing, ``shift``, hold, FF    +10.3 ps                +10.3 ps
Skew in a partition                 50.4 ps (48.7)          50.4 ps
Skew across the levels              54.0 ps (72.0)          54.0 ps
Insertion to every register         454.4 ps (470.0)        454.4 ps
Insertion inside a partition        244.5 ps (235.4)        244.5 ps
Insertion from ``clk`` to a pin     206.5 to 209.8 ps       206.5 to 209.8 ps
Port window, each partition         25.9 ps (47 allowed)    25.9 ps (44 allowed)
Port window, top                    17.8 ps (47 allowed)    17.8 ps (44 allowed)
Port spread, flat (not judged)      26.9 ps (36.1)          26.9 ps
Clock transition at SS, partitions  49.8 ps                 49.8 ps
Clock transition at SS, top         55.4 ps                 55.4 ps
==================================  ======================  ======================

The flat readings equal the top's own sign-off in every session, to the
0.1 ps that both print. The worst clock pin of the partitions is row 5's
memory clock gate in ``u_part3``; at the top it is
``clkbuf_leaf_47_clk/A``. On the same extraction release 1.3's layouts
read 63.3 ps and 56.5 ps, and release 1.2's, rebuilt, 50.0 ps and
50.1 ps (run 031). The clock-trunk layer report is clean at both levels
(5,397 and 7,640 pin-access shapes below the trunk layers, none other),
the SLVT share is 4.3% and 8.0%, the partition is placed at 52.04% with
an aspect of 1.301, and the widest channel is 11.898 um. The scan-shift run flushed all
28 chains of the partition and all 137 of the top, the four-state run
passed, and the 1,025-column review case passed on the settings bench
in 19 s.

5 Not checked
=============

The release bars (``--release``) and ``make handoff`` were not run on
these layouts. The power tables by group were not made.
