..
   ===========================================================================
   008-partition-signoff.rst
   Partition signed off after the ECO stage
   ===========================================================================

============================================
Run 008: partition signed off
============================================

The ECO stage on the routed database (commit 4d63a0c) swaps cells on
paths short of a 5 ps setup margin to a faster threshold, repairs setup
and hold with the other cells locked, and reroutes only the nets it
touched. In the partition it added 885 hold buffers and resized 329
cells, 10 of them threshold swaps, and left no router marker or antenna
violation. Both levels were rebuilt from synthesis at commit 01c45c4
and the whole sign-off command was run on the partition with
``--record`` (21 minutes on ten cores).

The verdict was SIGNOFF PASS, with 27 checks passed and the rest not
applicable. The main figures are given in the table below.

===========================  ==================  =====
Figure                       Value               Limit
===========================  ==================  =====
Setup slack, func, SS        +8.8 ps             0
Hold slack, func, FF         +15.4 ps            0
Setup slack, shift, SS       +4,648 ps           0
Clock latency, mean at SS    296.5 ps
Clock skew at SS             33.9 ps             80 ps
Port-register spread at SS   18.2 ps             47 ps
Clock slew at TT             38.2 ps             60 ps
Static IR drop, VDD and VSS  0.69% and 0.72%     0.8%
Power at the workload, TT    52.8 mW (estimate)
Utilization after routing    58.3%
Die                          127.06 x 164.70 um
Router and DRC violations    0 and 0
Lines and branches covered   100% and 99.2%
Mutants caught               29 of 30, 20 of 20
===========================  ==================  =====

The power and IR figures are estimates, because the SRAMs have only
typical views and the SRAM power is taken from the specification's 2.5 mW
each. The project's own checks on the same layout found the insertion
from a partition's clk pin at 335 to 339 ps in flat timing, over the
plan's 300 ps, the clock trunks with pin-access segments below M5, and
the routed utilization at 58.3% against 52% at placement. They stand in
signoff/pending.
