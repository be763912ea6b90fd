..
   ===========================================================================
   009-top-signoff.rst
   First whole sign-off runs of the top
   ===========================================================================

======================================
Run 009: first sign-off of the top
======================================

The top was signed off on the layout of run 008 (commit 01c45c4, with
the partition's views from its routed layout). The first run stopped on
structure, where the spare DMA and point bits, which the interface
specification fixes at 0 or ignores, had no allow entry (commit
01c45c4), and the second on crossings, where a shift-mode entry for the
resets matched nothing, because the command does not search crossings in
shift mode (commit b9294dc). The third run gave these failures.

=======  ====================================================  =============================
Check    Report line                                           Cause and fix
=======  ====================================================  =============================
gatesim  ``fails from seed1, seed2, ones: lrp_part_in.sv:186:  The partition's window-set
         Assertion failed in lrp_tb.dut.u_u_part3.u_in``       assertion fired at time 0,
                                                               before any reset. It is now
                                                               armed by the partition's
                                                               reset (commit ea8e412).
ir       ``drop/VDD: 7.3291 % (at most 1.2), 51.3 mV at        The strips' M6 straps lie
         clkbuf_5_3_0_clk (358.776, 7.29)``; ``drop/VSS:       under the M8 straps, and no
         2.716 % (at most 1.2)``                               via joins parallel straps, so
                                                               the strips were fed only
                                                               through the partitions. The
                                                               core grid gets upright M7
                                                               straps.
=======  ====================================================  =============================

Setup and hold passed in both modes at every corner, as did clocks,
electrical, routing, LVS, equivalence, the RTL match, coverage and
mutants.
