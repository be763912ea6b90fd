..
   ===========================================================================
   013-r14-frame-tag.rst
   Design review R14: frame-end flag and frame tag
   ===========================================================================

==========================================================
Run 013: framing-error recovery on the DMA record streams
==========================================================

Design review R14 stood open after run 011. A framing error that cut frame
F to 4 of 8 columns left F's next records with only 4 columns, and frame
F+1 waited for good on the read of column 4 (case ``review_3_starve``, a
listed miss of ``make bench-review``). The fix is an RTL change after the
freeze (specification, section 7), confined to the top.

1 First fix and its review
==========================

The first fix flagged each frame's last column in DMA-out bit 57. A frame
stopped reading once it had taken the flagged column, gave invalid records
for its later columns, and at its first read dropped beats up to the next
frame-start flag. With it ``review_3_starve`` passed, and ``make bench``
passed 12 of 12.

A review of that fix worked the plan through frames cut at the first,
middle and last column, two cut frames in a row, ``PRIOR_EN`` low around a
cut, ``rst_n`` during the supply of invalid records and during the drop,
early offers of the next frame's records, streams one column off, and
frames of one and of 1,025 columns. The cuts themselves held. Six cases
did not, and each became a case of ``model/review_r14_cases.py``.

======  ============================================================  ========
Review  Failing case                                                  Severity
======  ============================================================  ========
R15     The stream lost column 0 of a cut frame: the drop waited for  high
        a frame-start flag that only the reading frame's own records
        carried, and the block hung
R16     The stream lost the flagged last beat of a cut frame: the     high
        read ran on into its own records, and the next frame hung
R17     The flagged last beat came twice: every later frame read the  high
        records of the frame before its previous one
R18     Records offered to a frame with ``PRIOR_EN`` low: the next    high
        frame read them, and the stream stayed a frame behind
R19     A frame of 1,025 columns wrote a second frame-start flag:     high
        a later frame took it as its column 0, with no error
R20     A beat held on ``dmi_`` over ``rst_n`` was read as column 0   medium
        of frame 0, with ``DMI_ERR``
======  ============================================================  ========

2 Frame tag
===========

Every DMA-out beat now also carries the writing frame's count since
``rst_n`` modulo 4 in bits 59..58. A frame reads the previous frame's tag,
takes and drops beats of the two tags before it, and ends its reads at the
frame-end flag or at a waiting beat of the next frame's tag, which it
leaves on the stream (interface, sections 3.2 to 3.5). ``lrp_dmi`` looks at
a waiting beat's tag before it raises ``dmi_tready``, so a beat of the next
frame is never taken. Frames with ``PRIOR_EN`` low count like any other.

The table gives the review cases on the reference model and through the
top-level testbench, at commit b6c77a4.

==========================================  ===========  =================
Case                                        Model        Bench (RTL)
==========================================  ===========  =================
cut_first, cut_middle, cut_next, cut_last   pass         pass
shorter_shorter, shorter_longer             pass         pass
prior_off_cut                               pass         pass
prior_off_after, prior_off_offered (R18)    pass         model only
reset_supply, reset_discard                 pass         pass
ahead_of_cut, behind_cut, lost_beat         pass         pass
ahead_after_cut (R15)                       pass         pass
lost_tlast (R16)                            pass         pass
gained_eof (R17)                            pass         pass
one_column                                  pass         pass
wrap (R19)                                  pass         pass, on a copy
                                                         with larger arrays
reset_supply_held (R20)                     listed miss  listed miss, on a
                                                         copy whose driver
                                                         holds the beat
reset_discard_tail                          listed miss  model only
==========================================  ===========  =================

R20 and ``reset_discard_tail`` (the host goes on with its old stream over
``rst_n``) are left to the host: the interface has it withdraw its beats in
reset and start a new stream. The second case passed with the first fix,
and fails with the tag, because the old records carry the tag that frame 0
reads.

The model tests grew to 66, all passing, and each new test failed on at
least one of fifteen broken copies of the model. Five RTL assertions were
added, each seen to fire on a broken copy of the RTL. ``make bench`` passed
12 of 12 and ``make bench-review`` 6 of 6. Only the tag bits and the
frame-end flag changed in the committed cases' expected outputs, except
``dmi_offset``, whose stream is now one column behind in its first frame
and in step in its second, and ``review_3_starve``, which gained the frame
that reads frame 1's records.

3 Synthesis
===========

The top's synthesis gave the figures below. The worst path at synthesis,
with ideal clocks, runs from the ``dmo_tready`` pin through two unbuffered
inverters of 97 and 109 loads to ``u_emit.dmo_beats``. It stood at
-21.5 ps before the change and is left to layout, which buffers it, as
run 014 shows.

======================  ===========  ===========  ==============
Figure                  Before       First fix    Frame tag
======================  ===========  ===========  ==============
Cells                   17,879       18,021       18,064
Registers               6,238        6,258        6,268
Worst path, ideal       -21.5 ps     -66.4 ps     -71.2 ps
======================  ===========  ===========  ==============

4 Bench
=======

The specification now states when a partition's ``cand_valid`` may be high
(section 5.3). A checker bound to every ``lrp_part`` instance followed it,
and failed all twelve runs on top mutant 4 (``u_part2`` candidate valid
stuck at 1), which the top-level checks cannot see. The sign-off command's
design check then failed at both levels, because a bind reaches inside the
design (``bench/inside``, CI at commit 65361bc), so the checker was taken
out again and mutant 4 survives, with the argument of run 011. Top mutant
99 of run 011 (now drawn as 101) and partition mutant 0 only add enables to
clock gates that load the same values: the outputs of all four partitions,
traced every cycle over the twelve runs, equalled those of the design for
both.

The clock of the bench now has constant half periods, and the drivers no
longer clear wide temporaries every cycle. The sign-off command's bench
time fell from 34.8 s to 19.8 s of its 40 s, with the same runs, cases and
checks.

5 Not run
=========

The first fix was not laid out. Gate-level runs and the mutant and
coverage checks ran only in run 014.
