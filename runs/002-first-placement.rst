..
   ===========================================================================
   002-first-placement.rst
   First placement of both levels at 941 ps
   ===========================================================================

=====================================
Run 002: first placement at 941 ps
=====================================

Both levels were taken through detailed placement at four candidates
(commit fcfc0c9), with scan flops, clock gates, derates and uncertainty
in, ideal clocks, and no timing repair.

The placed figures at SS are given in the table below.

========  ========  ========  ===========  ==========================
Level     WNS (ps)  TNS (ns)  Utilization  Worst path
========  ========  ========  ===========  ==========================
lrp_part  -206.4    -23.0     51.9%        ``u_in.echo_min_ev[1]`` to
                                           ``u_in.admit_b[6][0]``
lrp_top   -794.4    -383.8    81.9%        ``u_ev_land.state[0]`` to
                                           ``u_ev_land.bin_data[31]``
========  ========  ========  ===========  ==========================

The top's utilization counts only the rows outside the partitions.

In the partition, the worst paths were the once-per-event computations of
the input unit: the echo compare and admission (22 cells deep), the
ambient-level accumulator (18 cells) and the ambient-difference compare.
They have many cycles before the first bin needs them, so they were
pipelined in the RTL (run 004).

In the top, one landing state flop and one landing valid flop drove the
data muxes and queue enables of all 256 lanes across the 530 um south
strip, 15 of the 25 cells on the worst path being buffers on that net.
The registered reset also reached every block from one flop (-543 ps).
The landing control was copied per partition and the reset split per
block (run 003).
