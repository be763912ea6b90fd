..
   ===========================================================================
   007-partition-signoff.rst
   Second whole sign-off run of the partition
   ===========================================================================

============================================
Run 007: second sign-off of the partition
============================================

The faults of run 005 were mended: the bench judges outputs only after
reset (commit f59e266), every port got a buffer, and the clock tree was
rebuilt with a 55 ps slew aim and its own leaf buffer for each SRAM.
The partition was rebuilt from synthesis to GDS at commit 5e0356b and
the whole sign-off command was run with ``--record`` (28 minutes on
eight cores). The verdict was SIGNOFF FAIL
with 26 checks passed and one failed.

=====  ============================================================
Check  Report line
=====  ============================================================
slack  ``setup/func/SS: -0.000892 ns (at least 0), edge_w_in[20] to
       rows_q[0][20]$_DFF_P_/D; 2 of 16813 endpoints miss``
=====  ============================================================

The two endpoints are edge inputs, whose path now has a port buffer
ahead of the first flop. The flow's own extraction put the same path at
-1.9 ps. An ECO stage on the routed database, with a setup margin of
5 ps to cover the difference between the flow's extraction and the
sign-off command's, is the fix.

The figures are given in the table below, as the sign-off command
recorded them in runs/signoff.csv.

=====================  ==================
Figure                 Value
=====================  ==================
Setup slack            -0.9 ps
Hold slack             +12.3 ps
Cell area              6,023 um2
Core area              20,302 um2
Die area               20,927 um2
Power at the workload  52.8 mW (estimate)
Synthesized cells      26,267
Event cycles           1,086
=====================  ==================

Clock slew, port buffers, gate-level simulation from all four starts,
DRC, LVS, static IR drop, equivalence, coverage and mutants all passed.
