..
   ===========================================================================
   010-final-signoff.rst
   Whole sign-off of both levels at the frozen RTL
   ===========================================================================

====================================================
Run 010: sign-off of both levels at the frozen RTL
====================================================

The partition was signed off again on the RTL with the armed window-set
assertion (commit ea8e412), whose synthesized netlist and layout are the
ones of run 008, and the top on its layout with the M7 straps in the
strips (commit 87e0662), built on the partition's views. Both runs used
``--record``.

The verdicts are given in the table below.

========  ========================================  ================
Level     Verdict                                   Failing checks
========  ========================================  ================
lrp_part  SIGNOFF PASS                              none (27 passed)
lrp_top   SIGNOFF FAIL ir (27 passed); levels open
========  ========================================  ================

The M7 straps brought the top's drop from 7.3% to 3.9% on VDD, but it is
still over the top's 1.2% share. The worst points are now at the ring
memories in the north strip (``g_ring[3].u_pair_ram`` at 3.88% on VDD,
``g_ring[3].u_rec_ram`` at 3.28% on VSS). The memories' M4 supply pins
reach the grid only through the core's M5 straps, at a 5.4 um pitch over
a 6.08 um wide memory, and through M6 straps at the M8 pitch. The next
step is a macro grid of dense M5 straps over each memory, joined to M6
and M7. It stands open in signoff/pending.

The top's ``levels`` check showed open because the top's run began while
the partition's run was still writing its report. A run of that check
alone afterwards (``--only levels``) passed on the same GDS and RTL.

The top's gate-level runs, which failed in run 009 on the window-set
assertion, passed from all four starts on both netlists. Setup slack at
SS was +8.5 ps, hold slack at FF +15.0 ps, the kit's DRC deck found
nothing beyond the rules that stock blocks break, and LVS passed.

The mutant draw at this RTL met both bars (27 of 30 and 18 of 20) but
left five survivors, which still need better tests:

====  ======================================================================
Draw  Mutant
====  ======================================================================
4     ``lrp_cand_out.sv:51``, ``u_part2.u_cand_out.cand_valid`` stuck at 1
12    ``lrp_gate.sv:87``, bit 9 of ``scored`` stuck at 0 in ``next_is_last``
26    ``lrp_part_in.sv:531``, bit 20 of the level's first carry-save pair
      stuck at 0
99    ``lrp_part_in.sv:228``, the header gate of beat 5 enabled on every
      header beat
102   ``lrp_peaks.sv:93``, the window test ``excess_cur > window`` stuck
      at 1
====  ======================================================================

Draw 4 cannot be reached from the top's ports, since the top takes a
partition's rows only when it expects them. Draw 99 was shown equivalent
in function when it survived an earlier draw: beat 5 writes the final
header byte, which nothing reads before then.
