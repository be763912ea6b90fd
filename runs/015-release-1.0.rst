..
   ===========================================================================
   015-release-1.0.rst
   Release 1.0: release bars and hand-off set
   ===========================================================================

===========================================
Run 015: release 1.0, both levels
===========================================

Release 1.0 is the design of commit e19a068, signed off in run 014. In
the same clean clone, after ``make signoff``, the sign-off command ran
whole on each level once more with ``--release``, which applies the
release bars and compares the figures with those that run 014 recorded,
and ``make handoff`` collected the hand-off set. The later commits of the
release change documents, the hand-off script's check of the table of
runs and the Makefile's thread count for the flow targets; no flow input,
RTL, bench or constraint.

1 Verdicts
==========

The release runs ended with the lines below.

.. code-block:: text

   SIGNOFF PASS lrp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lrp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 25 min 24 s at eight threads beside a CI run, and
the top's 50 min 43 s. Both ``record`` checks compared every figure
with run 014's and found them equal (16 items in the partition, 17
at the top).

2 Hand-off set
==============

``make handoff`` passed with 22 files of 221 MB and a manifest, all from
commit e19a068: each level's GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, the SDC of each mode and the whole sign-off report, with the timing
set-up script and the clock-trunk layer report.

3 Open
======

The release leaves open the items of the README: the clock-trunk layer
report's 32 and 13 shapes outside pin access, the three surviving mutants
with their arguments, R20 with the host, the thin setup margin at SS and
the estimates that rest on typical-only memory views. The sign-off
command's own release bars do not judge the project's own checks, so the
two clock-layer rows in ``signoff/pending`` did not stop the release runs.
