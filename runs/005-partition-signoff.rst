..
   ===========================================================================
   005-partition-signoff.rst
   First whole sign-off run of the routed partition
   ===========================================================================

============================================
Run 005: first sign-off of the partition
============================================

The partition was taken from synthesis to a merged GDS by the flow at
commit 76d7eee (about four minutes on four threads) and the whole
sign-off command was run on it (``signoff run signoff/lrp_part.toml``,
23 minutes on eight cores). The verdict was SIGNOFF FAIL, with 24 checks
passed and four failed.

The failing checks are listed in the table below.

==========  =================================================  ===========================
Check       Report line                                        Cause and fix
==========  =================================================  ===========================
gatesim     ``fails from ones: ... point while no case runs``  The bench judged outputs
                                                               before the reset had acted.
                                                               Fixed in the bench (commit
                                                               f59e266).
clocks      ``slew/func/TT: 85.623 ps (at most 60),            A clock gate's output net
            g_peaks[0].u_peaks.peak_int[11]$_DFF_P_/CLK;       to 32 tracker flops has no
            32 of 8089 pins over``                             buffer. The tree stage must
                                                               buffer gated branches.
electrical  ``port_buffers: 31 ports meet logic with no        Inputs feed logic directly.
            buffer or pad between: cfg_amb_tol[0] ...``        The flow must buffer ports.
record      ``runs/signoff.csv has no row for lrp_part``       A recorded run is needed.
==========  =================================================  ===========================

Timing passed in every mode at every corner: the worst setup slack was
+30.5 ps and the worst hold slack +10.7 ps. Routing, LVS against the
database, DRC with the kit's deck (45 of 221 windows, no rule beyond
those that stock blocks break), the grid, static IR drop with the
supplies at the M6 pin shapes, equivalence, the RTL match, coverage and
mutants all passed. The power figure at the workload was 53.4 mW, an
estimate, because the SRAMs have only typical views.
