..
   ===========================================================================
   README.rst
   Table of the layout and sign-off runs
   ===========================================================================

====
Runs
====

Each run that decided something has a record beside this file, named by
its number. The table below gives the figures of every run at the stage
it reached, by sign-off configuration: ``lrp_part`` and ``lrp_top`` at
1.0625 GHz (941 ps), and from run 026 on ``lrp_part_1125`` and
``lrp_top_1125`` at 1.125 GHz (888 ps) on the same layouts. Setup slack is the worst at SS and hold slack the worst at FF,
both with the derates and uncertainty of the constraints. Area is the
standard-cell area of the level, without memories.

===  =======  ==============  =============  ========  ========  =========  ========  ===  ==========  ==========
Run  Commit   Configuration   Stage reached  WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Power (mW)
===  =======  ==============  =============  ========  ========  =========  ========  ===  ==========  ==========
001  2901c15  both            synthesis      n/a       n/a       n/a        n/a       n/a  n/a         n/a
002  fcfc0c9  lrp_part        placement      -206.4    -23.0     n/a        n/a       n/a  5,213       n/a
002  fcfc0c9  lrp_top         placement      -794.4    -383.8    n/a        n/a       n/a  n/a         n/a
003  c6abf6d  lrp_top         placement      -506.2    -33.2     n/a        n/a       n/a  n/a         n/a
004  0b81b41  lrp_part        placement      +29.0     0         n/a        n/a       n/a  5,339       n/a
005  76d7eee  lrp_part        sign-off       +30.5     0         +10.7      0         0    6,206       n/a
006  ca5061e  lrp_top         final          0         0         +2.9       0         0    n/a         n/a
007  5e0356b  lrp_part        sign-off       -0.9      -0.002    +12.3      0         0    6,023       n/a
008  01c45c4  lrp_part        sign-off       +8.8      0         +15.4      0         0    6,096       n/a
009  01c45c4  lrp_top         sign-off       n/a       n/a       n/a        0         n/a  n/a         n/a
010  87e0662  lrp_part        sign-off       +8.8      0         +15.4      0         0    6,096       n/a
010  87e0662  lrp_top         sign-off       +8.5      0         +15.0      0         0    4,604       n/a
011  5bb9884  lrp_part        sign-off       +5.7      0         +17.0      0         0    6,042       n/a
011  4ba517d  lrp_top         sign-off       +8.1      0         +11.7      0         0    4,534       n/a
012  b3ab828  lrp_part        final          +7.2      0         +17.1      0         0    6,155       n/a
012  b3ab828  lrp_top         final          +4.0      0         +6.7       0         0    4,793       n/a
013  e19a068  lrp_top         bench          n/a       n/a       n/a        n/a       n/a  n/a         n/a
014  e19a068  lrp_part        sign-off       +8.8      0         +16.9      0         0    6,042       n/a
014  e19a068  lrp_top         sign-off       +3.9      0         +9.0       0         0    4,543       n/a
015  e19a068  lrp_part        release        +8.8      0         +16.9      0         0    6,042       n/a
015  e19a068  lrp_top         release        +3.9      0         +9.0       0         0    4,543       n/a
016  e19a068  lrp_part        trunk ECO      +7.1      0         +17.1      0         0    6,155       n/a
016  e19a068  lrp_top         trunk ECO      +3.9      0         +6.5       0         0    4,793       n/a
017  272c9f1  lrp_part        sign-off       +8.7      0         +16.9      0         0    6,042       52.9
017  272c9f1  lrp_top         sign-off       +3.3      0         +13.7      0         0    4,569       253.3
017  272c9f1  lrp_part        release        +8.7      0         +16.9      0         0    6,042       52.9
017  272c9f1  lrp_top         release        +3.3      0         +13.7      0         0    4,569       253.3
018  272c9f1  both            analysis       n/a       n/a       n/a        n/a       n/a  n/a         n/a
019  57d6c4f  lrp_part        slack, power   +18.6     0         +17.0      0         n/a  5,974       36.8
019  57d6c4f  lrp_top         slack          +11.9     0         +15.0      0         n/a  4,687       n/a
020  4ebdfca  lrp_part        sign-off       +18.6     0         +17.0      0         0    5,974       36.8
020  4ebdfca  lrp_top         sign-off       +11.9     0         +15.0      0         0    4,687       169.7
021  24c01c2  lrp_part        trunk ECO      +17.7     0         +16.3      0         0    n/a         n/a
021  24c01c2  lrp_top         global route   n/a       n/a       n/a        1         n/a  n/a         n/a
022  4ebdfca  lrp_part        release        +18.6     0         +17.0      0         0    5,974       36.8
022  4ebdfca  lrp_top         release        +11.9     0         +15.0      0         0    4,687       169.7
023  9ab2a30  lrp_part        sign-off       +18.6     0         +17.0      0         0    5,974       36.8
023  9ab2a30  lrp_top         sign-off       +10.0     0         +13.9      0         0    4,660       169.6
024  dc38bbf  lrp_part        sign-off       +21.4     0         +16.7      0         0    5,984       36.9
024  dc38bbf  lrp_top         sign-off       +6.7      0         +15.7      0         0    4,603       169.9
025  dc38bbf  lrp_part        release        +21.4     0         +16.7      0         0    5,984       36.9
025  dc38bbf  lrp_top         release        +6.7      0         +15.7      0         0    4,603       169.9
026  dc38bbf  lrp_part        timing         +21.4     0         +16.7      n/a       n/a  5,984       n/a
026  dc38bbf  lrp_part_1125   timing         -31.6     -1.356    +16.7      n/a       n/a  5,984       n/a
026  dc38bbf  lrp_top         timing         +6.7      0         +15.7      n/a       n/a  4,603       n/a
026  dc38bbf  lrp_top_1125    timing         -17.2     -0.427    +15.7      n/a       n/a  4,603       n/a
027  a4dac10  lrp_part        timing         +61.0     0         +10.3      n/a       n/a  n/a         n/a
027  a4dac10  lrp_part_1125   timing         +8.0      0         +10.3      n/a       n/a  n/a         n/a
027  a4dac10  lrp_top         timing         +20.8     0         +6.0       n/a       n/a  n/a         n/a
027  a4dac10  lrp_top_1125    timing         +1.8      0         +6.0       n/a       n/a  n/a         n/a
028  5d30e85  lrp_part        sign-off       +61.0     0         +10.3      0         0    5,949       36.6
028  5d30e85  lrp_part_1125   sign-off       +8.0      0         +10.3      0         0    5,949       38.7
028  5d30e85  lrp_top         sign-off       +25.6     0         +5.8       0         0    4,511       168.6
028  5d30e85  lrp_top_1125    sign-off       +6.6      0         +5.8       0         0    4,511       178.3
029  5d30e85  lrp_part        release        +61.0     0         +10.3      0         0    5,949       36.6
029  5d30e85  lrp_part_1125   release        +8.0      0         +10.3      0         0    5,949       38.7
029  5d30e85  lrp_top         release        +25.6     0         +5.8       0         0    4,511       168.6
029  5d30e85  lrp_top_1125    release        +6.6      0         +5.8       0         0    4,511       178.3
031  ce55357  lrp_part_1125   slack          +8.8      0         +8.2       n/a       n/a  n/a         n/a
031  ce55357  lrp_top_1125    slack          +14.3     0         +9.5       n/a       n/a  n/a         n/a
032  9bc4f4c  lrp_part        sign-off       +59.3     0         +7.1       0         0    5,954       36.6
032  9bc4f4c  lrp_part_1125   sign-off       +6.3      0         +7.1       0         0    5,954       38.7
032  9bc4f4c  lrp_top         sign-off       +28.8     0         +10.3      0         0    4,539       168.6
032  9bc4f4c  lrp_top_1125    sign-off       +9.8      0         +10.3      0         0    4,539       178.4
034  7ea4235  lrp_part        sign-off       +55.1     0         +8.0       0         0    5,950       36.7
034  7ea4235  lrp_part_1125   sign-off       +2.1      0         +8.0       0         0    5,950       38.8
034  7ea4235  lrp_top         sign-off       +27.9     0         +10.1      0         0    4,573       169.1
034  7ea4235  lrp_top_1125    sign-off       +8.9      0         +10.1      0         0    4,573       178.8
035  876f6d2  lrp_part        sign-off       +55.1     0         +8.0       0         0    5,950       36.7
035  876f6d2  lrp_part_1125   sign-off       +2.1      0         +8.0       0         0    5,950       38.8
035  876f6d2  lrp_top         sign-off       +28.6     0         +10.3      0         0    4,575       169.1
035  876f6d2  lrp_top_1125    sign-off       +9.6      0         +10.3      0         0    4,575       178.8
036  876f6d2  lrp_part        release        +55.1     0         +8.0       0         0    5,950       36.7
036  876f6d2  lrp_part_1125   release        +2.1      0         +8.0       0         0    5,950       38.8
036  876f6d2  lrp_top         release        +28.6     0         +10.3      0         0    4,575       169.1
036  876f6d2  lrp_top_1125    release        +9.6      0         +10.3      0         0    4,575       178.8
===  =======  ==============  =============  ========  ========  =========  ========  ===  ==========  ==========

Power is the sign-off command's power check at TT on the workload, the
top's with the partitions' own runs; the table carries it from run 017
on, though earlier whole runs measured it too. Run 018 reads run 017's
power and lays nothing out. Run 019 gives the sign-off command's slack
and, for the partition, its power check, on layouts equal to run 020's.
Run 021 stopped at the top's global route. Run 022 is release 1.2's
release runs on run 020's layouts. Run 023 signs off the flow's trunk and
global-route fixes made after the first hand-off of release 1.2. Run 024
signs off the leaf buffer after each memory's clock gate, and run 025 is
release 1.2's release runs and hand-off on run 024's layouts; the first
hand-off (runs 020 and 022) is withdrawn. Run 026 times release 1.2's
layouts at both grades with ``--only timing`` and lays nothing out. Run
027 gives the sign-off command's timing on the layouts of commit
a4dac10, the first closed at 888 ps. Run 028 is ``make signoff`` of
release 1.3 at both grades on one layout a level, and run 029 its
release runs and hand-off. Run 030 traces the project's flat hold on the
event bus against the top's sign-off, mends the flat check's inputs and
lays nothing out. Run 031 finds the causes of release 1.3's open figures
and gives the sign-off command's slack at 888 ps on the first layouts
whose flow times routed wires on the extraction that sign-off uses. Run
032 is ``make signoff`` of release 1.4's layouts at both grades. Run 033
gives release 1.5's four RTL faults and the clock-trunk scope, each test
before and after its mend, and lays nothing out that it records in the
table. Run 034 is ``make signoff`` of release 1.5's layouts: all four
configurations pass and one own check fails (clock transition at the
top, 60.8 ps against 60 ps). Run 035 is ``make signoff`` of release 1.5
after the routed ECO gave that clock net a stronger driver: all four
configurations and every own check pass. Run 036 is release 1.5's
release runs and hand-off on run 035's layouts, from a clone of
commit 5955b35, whose flow inputs equal 876f6d2's. Run 037 traces
release 1.5's flat clock figures against release 1.4's, on release
1.4's layouts rebuilt, release 1.5's, and a top of release 1.4's flow
with release 1.5's RTL; it records no layout in the table.

Runs 002 to 004 measure placement before any clock tree. Run 003 and 004
were measured after slew repair on the globally placed design. Runs 005,
007 to 011, 014, 015, 017, 020, 022 to 029, 031, 032 and 034 to 036 give the sign-off command's own figures, the
others the flow's own final report. Run 016 gives the trunk ECO stage's own
timing after it ran on the timing-ECO databases of run 014, and the area
of those databases. The top's area was not recorded before run 010. Run 013 changed the RTL and the bench and laid nothing
out; its layouts are those of run 014.
The sign-off command's figures of the last recorded runs are in
``signoff.csv``, which it writes with ``--record``.
