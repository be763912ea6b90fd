..
   ===========================================================================
   design_review.rst
   Findings of the plan's review and their cover
   ===========================================================================

==========================
Kankakee-LRP design review
==========================

The plan was reviewed against the requirements before any design work,
by reviewers who had no part in it. Each finding below was shown with a
concrete failing case, and the plan was changed as its fix says. The last
column names the test or run that covers the finding. Bench runs are
selected by the plusargs of the top-level testbench, and cases are the
reference model's (tests/cases).

1 Findings
==========

The table lists every finding with its severity, fix and cover.

===  =====================================  ========  =============================================  =============================================
ID   Failing case                           Severity  Fix                                            Covered by
===  =====================================  ========  =============================================  =============================================
R1   At the 1,844-cycle event period the    high      Active and next window sets per pixel. The     Bench run ``test=stall`` (case ``stall``,
     windows of column m+3 replaced the               top loads the next set, which becomes active   moving targets, event period stretched to
     set in use near beat 455, and an echo            at the next event's first beat.                1,844 cycles). RTL assertion in the
     at bin 702 was tested against bin                                                               partition that the active set changes only
     296 to 304.                                                                                     at an event's first beat.
R2   Counting the record slot as the        high      The gate waits only for the next window sets   Bench run ``test=workload``: ``FIGURE
     event's own write serialized bus and             and empty candidate buffers. Records are       event_cycles`` against the locked goal of
     scorer: 2,225 cycles an event.                   written as soon as scoring frees their slot.   1,844.
R3   A window candidate of intensity 170    medium    At j = i a window candidate adds its own       Model test of the worked case (9,725) and
     with prior support 2,500 scored 2,500            squared intensity unless its range is one of   bench run ``test=directed`` (case
     against a peak's 8,100.                          the pair's.                                    ``directed``).
R4   Keeping sum bits 25 to 12 stored       medium    14-bit floating score code that keeps the      Model test of the code over the whole 26-bit
     3,969 and 400 both as 0.                         order of all 26-bit sums.                      range, and weak targets in every case.
R5   16-bit totals wrapped an ambient of    medium    24-bit ambient and echo totals in header       Bench run ``test=directed`` (a row at 255
     80 counts a bin (81,920).                        beats 0 to 5; 1,030-beat events.               counts a bin, total 261,120).
R6   A single flush event left columns      high      No flush event. ``ev_eof`` starts a frame-end  Bench run ``test=widths`` (frames of 5, 6, 7
     unscored and could deadlock the                  pass that completes and scores the rest;       and 8 columns, two 6-column frames then
     rings for N mod 4 of 1 or 2.                     rings indexed by a running column count.       idle; every point and record checked).
R7   Framing by beat count never            high      ``ev_last`` delimits events. Framing errors    Bench runs ``test=reset_clk`` and
     recovered after ``rst_n`` in                     end the frame and discard up to the next       ``test=framing`` (short and long events,
     mid-event.                                       ``ev_sof``. ``lrp_dmi`` resynchronizes on      ``ev_sof`` inside a frame, a transfer in the
                                                      ``tlast``.                                     first cycle after each reset).
R8   ``CTRL`` written at column 200 filed   medium    Configuration takes effect only at             Bench run ``test=regs`` (``CTRL`` written in
     the DMA's column 0 as column 200.                ``ev_sof``. DMA beats carry the column index   mid-frame, case ``regs_mid``; a DMA-in stream
                                                      and a frame-start flag, checked on entry.      one column off, case ``dmi_offset``).
R9   Partition clock pins balanced as       high      Insertion shared as 300 ps inside a partition  Flat timing across the levels at SS and FF,
     ordinary sinks put the ``bin_``                  and 250 ps to its pin. The top's tree takes    and the skew and insertion report across
     registers 280 ps late.                           the partition's measured latency.              levels (own clock report, all met).
R10  The top's M8 straps missed the         medium    The partition's grid script fixes the M6 pin   Check in the top's grid script that every
     partitions' M6 pin straps.                       pitch and offset, and the top draws M8 on the  partition pin strap has a via stack, and the
                                                      same grid.                                     partition's drop run with those sources.
R11  Nine confirmed neighbours at           medium    ``lrp_dmi`` clamps a record's intensity to     Bench run ``test=directed`` (records at
     intensity 4,095 wrapped the                      2,295 on entry.                                intensity 4,095).
     accumulator.
R12  A descriptor beat the front end        high      The event is the 6 header beats and the 1,024  The bench's event driver, written from the
     does not send shifted every bin.                 bins. Frame start and end travel as sideband   interface specification, and the framing
                                                      bits beside ``ev_last``.                       runs of R7.
R13  A peak at bin 1,020 was decided        medium    Per-event settings travel down the pipeline    Bench run ``test=directed`` (peaks in bins
     after the next column's windows                  with the event's first beat. Candidates are    1,016 to 1,023 in back-to-back events whose
     were in force.                                   handed over once the last bin has left.        windows differ).
===  =====================================  ========  =============================================  =============================================

2 Second review
===============

A second review of the plan raised four cases after the RTL freeze. Each
was tested on the design as it stood, with a case of its own that
``make bench-review`` runs outside the signed-off bench. One held, and
stands below as R14. The other three did not hold.

=====  ==============================================================
Case   Outcome
=====  ==============================================================
1      The score code saturates at 0x3FFF for sums of 2^25 and more
       (specification 3.6), and never wraps. Case
       ``review_1_saturate`` sums 35,397,675 and gets 0x3FFF.
2      The settings are copied only when a frame's first event is
       taken, and that waits until the previous frame is written
       out (interface 2.4 and 5.2). Cases ``review_2_config`` and
       ``review_2_held`` change the settings in mid-frame, and the
       last three columns keep the old frame's.
4      A short event is padded with zero beats, which overwrite the
       column's upper words before the end pass reads them
       (interface 2.4). Case ``review_4_cut`` gives no valid point of
       the short column above bin 511.
=====  ==============================================================

The first fix of R14 flagged each frame's last column and had a frame's
first read drop beats up to a frame-start flag. A review of that fix
raised R15 to R20, each with a case of its own among the frame-tag review
cases (``model/review_r14_cases.py``). ``make bench-review-r14``, a CI
step outside the signed-off bench, runs them on the reference model and
runs those that the top-level testbench can drive through it. A second
testbench of the same checks, which writes the registers between frames
and holds a frame of 1,025 columns, runs the two cases that change
``PRIOR_EN`` twice (``make bench-review-r14-rtl``, a CI step) and the
1,025-column case (``make bench-review-wrap``, in ``make signoff``). Note
that ``review_r14_prior_off_after`` gives the same outputs when frame 1 has
``PRIOR_EN`` high, because its stream holds no records of frame 1's tag,
so only ``review_r14_prior_off_offered`` shows that ``PRIOR_EN`` went low
for frame 1. With both writes moved before frame 1, the first case passed
on the testbench and the second failed. The frame tag that replaced the
drop fixes R15 to R19, and R20 stays a listed miss. Case
``review_r14_reset_discard_tail``, in which the host goes on with its
stream over ``rst_n``, passed with the first fix and is a listed miss with
the tag, since the old records carry the tag that frame 0 reads. The
interface rules out both streams (interface 3.4).

The table lists R14 and the findings of its review.

===  =====================================  ========  =============================================  =============================================
ID   Failing case                           Severity  Fix                                            Covered by
===  =====================================  ========  =============================================  =============================================
R14  A framing error cut frame F to 4 of 8  high      Every beat of a frame's last column carries a  Case ``review_3_starve`` in
     columns, so its next records held                frame-end flag (bit 57), and every beat a      ``make bench-review``: frame F+1 reads the
     only 4 columns. Frame F+1 waited for             frame tag (bits 59..58), the writing frame's   four flagged columns, has invalid records
     column 4's read for good, and only               count since ``rst_n`` modulo 4. A frame reads  past them and no ``DMI_ERR``, and frame F+2
     ``rst_n`` ended the wait.                        the previous frame's tag. A read that ends on  reads in step. Model tests of frames cut at
                                                      the flag ends the frame's reads, and the       the first, middle and last column and of two
                                                      later columns get invalid records and no       cut frames in a row. Review cases
                                                      ``DMI_ERR`` (interface 3.2 to 3.5). An RTL     ``review_r14_cut_first`` to
                                                      change after the freeze (specification 7).     ``review_r14_cut_last`` and
                                                                                                     ``review_r14_shorter_*``. Bench runs
                                                                                                     ``test=widths`` and ``test=regs`` (case
                                                                                                     ``dmi_offset``). Case ``review_3_padded`` (a
                                                                                                     stream without the flag that goes on with
                                                                                                     wrong columns) passes.
R15  The first fix of R14: frame F, cut to  high      The frame tag. F+1 drops the 2 columns left    Review case ``review_r14_ahead_after_cut``.
     4 columns, read 4 of the previous                of the previous frame as older, reads F's      Model test of a lost column 0 of a cut
     frame's 6. The stream for F+1 lost               columns 1 to 3 with ``DMI_ERR`` and ends at    frame's records.
     F's column 0, the only one with the              the frame-end flag.
     frame-start flag, so F+1's first read
     dropped beats for good.
R16  The first fix of R14: the stream for   high      The frame tag. F+1's last read stops at the    Review case ``review_r14_lost_tlast``. Model
     F+1 lost the last beat of cut frame              first beat of F+1's own records, leaves it on  test of a lost flagged ``tlast`` beat.
     F, with ``tlast`` and the frame-end              the stream and sets ``DMI_ERR``, and F+2
     flag. F+1's last read ran on into                reads those records in step.
     F+1's own column 0, so F+2's first
     read found no frame-start flag and
     dropped beats for good.
R17  The first fix of R14: the last beat    high      The frame tag. The extra beat carries F's      Review case ``review_r14_gained_eof``: F+2
     of cut frame F came twice. F+2 read              tag, older than F+2 reads, and is dropped      and F+3 read in step with no ``DMI_ERR``.
     the extra beat as its column 0 with              with no error.                                 Model test of a duplicated last beat.
     ``DMI_ERR``, and every later frame
     read the records of the frame before
     its previous one.
R18  The first fix of R14: frame F had      high      The frame tag. Frames with ``PRIOR_EN`` low    Review case ``review_r14_prior_off_offered``,
     ``PRIOR_EN`` low, and the host                   count like any other, so F+1 drops the         on the model and on the second testbench
     offered it the previous frame's                  records offered to F as older.                 (``make bench-review-r14-rtl``). Model test
     records all the same. F+1 read them                                                             of records offered for a frame with
     in place of F's, and every later                                                                ``PRIOR_EN`` low.
     frame read one frame behind.
R19  The first fix of R14: frame A of       high      The frame tag. The frame after the 4-column    Review case ``review_r14_wrap``, on the model
     1,025 columns wrote its column 1024              frame drops all of A's records as older,       and on the second testbench (``make
     with index 0 and the frame-start                 whatever their column index.                   bench-review-wrap``). Model test of a frame
     flag. After a 4-column frame, the                                                               past 1,024 columns.
     next frame read A's column 1024 as
     its column 0, and the frame after it
     read the 4-column frame's records in
     place of its own, with no
     ``DMI_ERR``.
R20  The first fix of R14: ``rst_n`` came   medium    Open, left to the host. The interface has the  Review case ``review_r14_reset_supply_held``,
     while frame X's own column 0 waited              host withdraw its beats in reset, as an        a listed miss, on the model and on a copy of
     on ``dmi_``, and the host held that              AXI4-Stream source does, and start a new       the bench whose DMA-in driver holds the beat
     beat over the reset. Frame 0 after               stream (interface 3.4). With the tag the held  over the reset.
     the reset read it as its column 0                beat is the next frame's, so frame 0 reads no
     with ``DMI_ERR``.                                record, and frame 1 reads the beat with
                                                      ``DMI_ERR``.
===  =====================================  ========  =============================================  =============================================

The memory clock gates of release 1.2 (specification, section 7) were read
against the specification by a reviewer who had no part in the change:
loads that a gate could drop, the gate enable's timing and glitches, scan
through the new gates, resets and mode changes. Every consumer of a
memory's read data takes its word on the edge after the read issued for
it, every write reaches its memory, and no enable term comes from
``reg_clk``, a port or a reset. The enables at the top are decoded from
``clk`` registers and can glitch while ``clk`` is low, which the gate's
latch keeps off the gated clock. In shift every memory is clocked as
before. In capture a memory is clocked only where the scan-loaded ``ce``
is high. The review ran the bench runs and review cases in four states on
the change, with and without models that scramble the read port, and a
unit bench of the wrapper whose gate pulses ``ce`` in both clock phases.
It did not run timing, gate-level runs, equivalence or power, which the
runs of release 1.2 cover. Its two findings:

===  =====================================  ========  =============================================  =============================================
ID   Failing case                           Severity  Fix                                            Covered by
===  =====================================  ========  =============================================  =============================================
R21  With the gates, a memory sees no idle  medium    An extra bench (``verif/``): checks bound      ``make bench-memory``, a CI step outside the
     edge in functional mode, so its read             into the rows and the top that every word      signed-off bench: 18 runs pass. Seen failing
     port holds the last word. A schedule             taken was read on the edge before and every    on the read shifted by a beat (1,888 edge
     that takes column c-2's first word a             write reached its memory, and memory models    faults on ``test=directed``) and on a row
     beat after its read (mutant of                   that scramble the read port on every idle      gate enabled by ``ce`` and not ``we``.
     ``lrp_part``'s header schedule)                  cycle of the bench clock. The design is
     passes the locked bench, where the               unchanged.
     models' undefined word had been the
     only guard.
R22  The scan-enable bound in the           low       The SDC comment, the timing document           Read again in this release.
     partition's flow SDC, the timing                 (sections 5 and 6), the floorplan document
     document and the floorplan document              (section 1.5) and the specification
     spoke of clock gates at the head of              (sections 6 and 7) name the memory gates.
     the tree and did not name the
     memories' gates at the leaves.
===  =====================================  ========  =============================================  =============================================

3 Speed grade of 1.125 GHz
==========================

The plan of the 1.125 GHz speed grade of release 1.3 (specification,
section 2) and its sign-off limits had one review, for budgets and limits
and for hazards at limits and mode changes. Its five findings are listed
in the table below, with the run that covers each. The figures of
release 1.3 are in runs 026 to 029.

===  =====================================  ========  =============================================  =============================================
ID   Failing case                           Severity  Fix                                            Covered by
===  =====================================  ========  =============================================  =============================================
R23  The bench's clock period was a         high      The bench's clock constants are chosen by the  The bench diff in run 028, section 5.
     constant of 0.941 ns, and the bench              grade, and every other line of the bench is    The twelve bench runs at 941 ps, with their
     failed on any other ``+period_ns``.              unchanged.                                     results unchanged. The power check of
     The power check runs the workload at                                                            ``lrp_part_1125`` and ``lrp_top_1125``, run
     the SDC's period within 1%, so at                                                               028.
     888 ps, 6% off, ``lrp_part_1125``
     would fail power and drop, and
     ``lrp_top_1125`` those and its
     ``levels`` check.
R24  The plan held an RTL change of the     medium    Any RTL change keeps an event within           The event-cycle goal of both top
     release to the 1.125 GHz goal. Both              1,844 cycles (specification, section 2).       configurations, ``lrp_top`` and
     grades run one RTL, so an event takes                                                           ``lrp_top_1125``, run 028.
     the same cycles at both, and a change
     to 1,942 cycles would pass that goal
     of 1,953 and fail the 1.0625 GHz goal
     of 1,844.
R25  Partition budgets scaled by 888/941.   medium    The partition's budgets keep the top's fixed   Flat timing across the levels at 888 ps and
     The ``win_`` budget of 470 ps (100 ps            parts, and the 53 ps come out of the           at 941 ps, setup and hold, run 028.
     of skew, 70 ps of launch, 300 ps of              partition's inside share. Minimum delays are
     wire) became 443.5 ps, the partition             not scaled. The edge rows keep
     could take about 416 ps inside, and              O + I >= 860 + 15 + 100 = 975 ps at 888 ps,
     the flat path needed about 886 ps                with 1,040 ps (timing, section 4).
     against 860 ps. Scaled minimum delays
     left each side of the edge rows 57 ps
     of hold at FF, where the 941 ps grade
     needs 60 ps.
R26  The own clock report measured the      medium    Each level's port registers are measured       The own clock report at both grades, seen to
     top's port registers about the mean              about that level's own mean, within 5% of the  fail once on a bad input (run 028,
     of all ``clk`` registers, partitions             grade's period (47 ps at 941 ps, 44 ps at      section 6).
     included, so its figure was mostly               888 ps). The flat figure is still reported,
     the offset between the levels                    and the offset between the levels is held by
     (44.5 ps on run 020's layout, 39.3 ps            the 100 ps of skew across them (timing,
     on run 024's). Held to 44 ps at both             section 1).
     grades, it would fail a layout that
     sign-off passes at 11.5 ps and hold
     the 1.0625 GHz grade below its 47 ps.
R27  The sign-off command's lock check      low       The new limits were copied first, in a commit  CI's lock check on the first landing.
     wants every locked file in the                   of their own (a7c67a3). An older release
     project. The main branch and the                 commit meets today's lock check only with its
     release 1.2 commit lacked the                    own release's limits and bench.
     1.125 GHz limits, so CI's lock check
     failed until they were copied, and a
     rerun of an older release's sign-off
     against today's lock fails on the
     lock alone.
===  =====================================  ========  =============================================  =============================================
