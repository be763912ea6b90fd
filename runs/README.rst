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
it reached. Setup slack is the worst at SS and hold slack the worst at FF,
both with the derates and uncertainty of the constraints. Area is the
standard-cell area of the level, without memories.

===  =======  =====  =============  ========  ========  =========  ========  ===  ==========
Run  Commit   Level  Stage reached  WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)
===  =======  =====  =============  ========  ========  =========  ========  ===  ==========
001  2901c15  both   synthesis      n/a       n/a       n/a        n/a       n/a  n/a
002  fcfc0c9  part   placement      -206.4    -23.0     n/a        n/a       n/a  5,213
002  fcfc0c9  top    placement      -794.4    -383.8    n/a        n/a       n/a  n/a
003  c6abf6d  top    placement      -506.2    -33.2     n/a        n/a       n/a  n/a
004  0b81b41  part   placement      +29.0     0         n/a        n/a       n/a  5,339
005  76d7eee  part   sign-off       +30.5     0         +10.7      0         0    6,206
006  ca5061e  top    final          0         0         +2.9       0         0    n/a
007  5e0356b  part   sign-off       -0.9      -0.002    +12.3      0         0    6,023
008  01c45c4  part   sign-off       +8.8      0         +15.4      0         0    6,096
009  01c45c4  top    sign-off       n/a       n/a       n/a        0         n/a  n/a
010  87e0662  part   sign-off       +8.8      0         +15.4      0         0    6,096
010  87e0662  top    sign-off       +8.5      0         +15.0      0         0    4,604
011  5bb9884  part   sign-off       +5.7      0         +17.0      0         0    6,042
011  4ba517d  top    sign-off       +8.1      0         +11.7      0         0    4,534
012  b3ab828  part   final          +7.2      0         +17.1      0         0    6,155
012  b3ab828  top    final          +4.0      0         +6.7       0         0    4,793
013  e19a068  top    bench          n/a       n/a       n/a        n/a       n/a  n/a
014  e19a068  part   sign-off       +8.8      0         +16.9      0         0    6,042
014  e19a068  top    sign-off       +3.9      0         +9.0       0         0    4,543
015  e19a068  part   release        +8.8      0         +16.9      0         0    6,042
015  e19a068  top    release        +3.9      0         +9.0       0         0    4,543
016  e19a068  part   trunk ECO      +7.1      0         +17.1      0         0    6,155
016  e19a068  top    trunk ECO      +3.9      0         +6.5       0         0    4,793
017  272c9f1  part   sign-off       +8.7      0         +16.9      0         0    6,042
017  272c9f1  top    sign-off       +3.3      0         +13.7      0         0    4,569
017  272c9f1  part   release        +8.7      0         +16.9      0         0    6,042
017  272c9f1  top    release        +3.3      0         +13.7      0         0    4,569
===  =======  =====  =============  ========  ========  =========  ========  ===  ==========

Runs 002 to 004 measure placement before any clock tree. Run 003 and 004
were measured after slew repair on the globally placed design. Runs 005,
007 to 011, 014, 015 and 017 give the sign-off command's own figures, the
others the flow's own final report. Run 016 gives the trunk ECO stage's own
timing after it ran on the timing-ECO databases of run 014, and the area
of those databases. The top's area was not recorded before run 010. Run 013 changed the RTL and the bench and laid nothing
out; its layouts are those of run 014.
The sign-off command's figures of the last recorded runs are in
``signoff.csv``, which it writes with ``--record``.
