..
   ===========================================================================
   027-grade-1125-layouts.rst
   First layouts closed at 888 ps: flow changes and trials
   ===========================================================================

=======================================================
Run 027: first layouts closed at 888 ps, flow changes
=======================================================

Run 026 timed release 1.2's layouts at 888 ps and sorted the failing
endpoints by class. This record gives the layouts that the flow then
built against the 1.125 GHz grade, the three flow changes that came of
them, and the trials that decided each. Every figure below is from the
sign-off command with ``--only timing`` (its own output folder for each
configuration) on the layouts of the commit named, unless it is called
the flow's own estimate. The RTL, the bench cases, the outline, the pins,
the macro places and the power grid did not change.

1 Changes
=========

==========  ==================================================================
Commit      Change
==========  ==================================================================
6d08e30     Synthesis, layout and the views close against the 1.125 GHz grade
            (``FLOW_GRADE = 1125``): the period of 888 ps and the top's outside
            budgets of that grade in every stage. The partition's budgets do
            not change with the grade (timing, section 4).
a4dac10     Each corner of the flow is a timing mode of its own, with its own
            derates. Before, the corners shared one mode, so the flow timed FF
            with the SS derates (1.113 late on the capture clock, against 1.05
            at FF) and its hold repair at FF asked some 13 ps more than
            sign-off does; each such ps on a port path cost about 2.6 ps of
            setup at SS (run 026, section 4). Global route now leaves up to
            four edges one track over the adjusted capacity to the detailed
            router, whose rule check judges them.
5d30e85     The top's timing ECO aims 10 ps past zero in setup at SS, from
            5 ps.
==========  ==================================================================

2 Trials
========

2.1 Period alone (commit 32a26fe's flow at 888 ps)
--------------------------------------------------

The first flow at 888 ps, with the corners still sharing one mode, ended
in the top's timing ECO with hold at FF at -6.3 ps in the flow's own
estimate. The run was stopped there and nothing was signed off. The next
trial timed each corner in a mode of its own (section 2.2).

2.2 Corners as modes, with a spreading step
-------------------------------------------

The working tree of commit a4dac10 also spread the cells around the few
global-route edges that stayed one track over capacity after the full
reroute. The spreading left the same edges over capacity, and was taken
out before the commit, which leaves such edges to the detailed router
and its rule check. At 888 ps on these layouts:

==============  ===================  =================
Config          Setup at SS (ps)     Hold at FF (ps)
==============  ===================  =================
lrp_part_1125   +7.7                 +10.0
lrp_top_1125    +15.6                +8.4
==============  ===================  =================

2.3 Commit a4dac10
------------------

The flow of commit a4dac10 as committed gave the layouts below (flow's
final report: partition 42,300 cells, 6,061.9 um2 of standard cells,
57.53% routed utilization; top 37,683 cells, 4,761.6 um2). Slack in ps,
with run 026's reading of release 1.2's layouts in brackets:

==============  =====  ================  ================
Config          Mode   Setup, SS         Hold, FF
==============  =====  ================  ================
lrp_part        func   +61.0 (+21.4)     +10.3 (+16.7)
lrp_part_1125   func   +8.0 (-31.6)      +10.3 (+16.7)
lrp_top         func   +20.8 (+6.7)      +6.0 (+15.7)
lrp_top_1125    func   +1.8 (-17.2)      +6.0 (+15.7)
lrp_top_1125    shift  +356.6 (+380.7)   n/a
==============  =====  ================  ================

At 1.125 GHz the partition read +141.9 ps at TT and +194.6 ps at FF in
setup, and +42.8 ps (SS) and +30.6 ps (TT) in hold; the top +109.4 ps
(TT) and +149.6 ps (FF) in setup. Every slack item passed in all four
configurations. Hold at FF fell by 6.4 ps in the partition and 9.7 ps at
the top against run 024: the flow now repairs hold at FF with FF's own
derates, which is what sign-off reads, and keeps the flow's 10 ps margin
above it, where before the SS derates had added some 13 ps.

Every class of run 026 passed at 1.125 GHz. The top's worst setup
endpoint was an event-bus landing register (``ev_data[50]``, +1.8 ps);
the points class read +4.7 ps and the DMA class +11.6 ps. The top's
timing ECO had reached +5.0 ps at SS in its own estimate on the same
path, 3.2 ps above sign-off's reading: the ECO's margin of 5 ps, set in
release 1.0 for a difference of about 2 ps, left too little. Commit
5d30e85 raises it to 10 ps; the partition's ECO margin stays at 5 ps,
where the flow's +6.1 ps came out at +8.0 ps in sign-off.

3 Next
======

Run 028 is ``make signoff`` on commit 5d30e85 in a clean clone with an
empty build folder; its tables give each class before (run 026) and
after.
