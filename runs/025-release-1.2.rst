..
   ===========================================================================
   025-release-1.2.rst
   Release 1.2 on run 024's layouts: release bars and hand-off
   ===========================================================================

============================================================
Run 025: release 1.2 at the release bars, and its hand-off
============================================================

Release 1.2 is the design of commit dc38bbf, laid out and signed off by
``make signoff`` in run 024. In the same clean clone, the sign-off
command ran whole on each level with ``--release``, one level at a time,
at eight threads, and ``make handoff`` then collected the hand-off set.
The first hand-off of release 1.2 (commit 2ced260, runs 020 and 022) is
withdrawn: its memory clock nets exceed the clock transition limit (run
024, section 1) and its partition left one clock-trunk via stack outside
its cell (run 023).

1 Release runs
==============

==========  ========================================  ================  ===========
Level       Verdict                                   Record check      Time
==========  ========================================  ================  ===========
lrp_part    SIGNOFF PASS, 29 checks                   16 of 16 items    25 min 21 s
lrp_top     SIGNOFF PASS, 30 checks                   17 of 17 items    54 min 55 s
==========  ========================================  ================  ===========

The record check found the figures that run 024 had recorded in
``runs/signoff.csv``. Every figure of the release runs equals run 024's
(section 5 of that record).

2 Hand-off
==========

The clone was moved on to commit 0303b9a, which records these release
runs and changes documents and run records only (no flow input differs
from dc38bbf), and ``make handoff`` passed there in 28 s: 22 files of
222 MB and ``MANIFEST.csv``. Both sign-off reports matched the commit's
files (31 and 35 inputs), and the manifest notes the clock-layer verdicts
as ``lrp_part PASS, lrp_top PASS``. ``signoff/pending`` is empty.
