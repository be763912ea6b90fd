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

The hand-off is made in the same clone once the commit that records these
release runs has landed: ``make handoff`` needs a checkout with no
modified file, and every flow input of that commit equals dc38bbf's.
Its result is given in the README and the closing of release 1.2.
