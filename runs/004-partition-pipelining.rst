..
   ===========================================================================
   004-partition-pipelining.rst
   Pipelined admission and level in the partition
   ===========================================================================

=============================================
Run 004: partition admission and level
=============================================

The partition's once-per-event paths of run 002 were split in the RTL
(commit 0b81b41): echo compares registered by half words, the ambient
difference tested against bounds taken at beat 0, the ambient sum kept in
carry-save form, the peak trackers compared in the test cycle, and each
row's bin position registered locally. Per-event settings and the
first-bin deadlines are unchanged.

Old and new RTL were placed with the same flow at three candidates and
measured after slew repair on the globally placed design, and in the
flow's own stages, as the table below shows.

=========================================  ========  =======
Figure                                     Before    After
=========================================  ========  =======
WNS after slew repair (ps)                 -137.1    +29.0
TNS after slew repair (ps)                 -4,894.7  0
Failing endpoints                          115       0
Flow detailed placement, worst slack (ps)  +31.0     +12.1
Placed flops                               6,818     8,148
Standard-cell area after repair (um2)      4,995.6   5,339.0
=========================================  ========  =======

The flow's setup repair closes both versions at placement, but the old
one only by sizing and threshold swaps on paths up to 22 cells deep,
which leaves no margin for the clock tree and routing. The new RTL meets
timing before repair, at the cost of 1,330 flops and 7% of cell area. The
flop count set the partition's scan chains to 28 (commit 747b584).
