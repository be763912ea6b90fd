..
   ===========================================================================
   031-release-1.4-causes.rst
   Causes of release 1.3's open figures, and the layout fixes
   ===========================================================================

==============================================================
Run 031: release 1.3's open figures, their causes and fixes
==============================================================

Release 1.3 (commit 5d30e85, run 028) left six items open: the clock
transition at the partition's memory clock gates, flat hold on the
event-bus landing against the top's own reading, the flow's hold at FF
against sign-off's, three figures that moved against run 024, the review
cases that ran on the model only, and three surviving mutants. This run
finds the cause of each and gives the changes that release 1.4 makes.
Run 030 holds the trace of the flat hold. Run 032 signs the result off.
The function, RTL, bench, cases, limits, outline, pins, macro places and
grid are those of release 1.3.

The trials below ran on release 1.3's build and on layouts of this
run's flow before its last change (commit ce55357 and variants of the
tree stage). The figures of the final layouts are those of run 032.

1 Clock transition at the memory clock gates
============================================

1.1 Cause
---------

Each partition memory's clock gate joins the register tree on the parent
net of the leaf nearest the memory whose arrival lies within 10 ps of the
median. In release 1.3 the gates of rows 1, 3, 5 and 7 all took
``clknet_3_9__f_clk``, two of them 40.6 and 45.3 um away from their
leaves. Release 1.2, rebuilt from commit dc38bbf, put the same four gates
on one net as well (``clknet_3_10__f_clk``, 40.5 and 45.9 um), but that
net carried four ``BUFx12f`` leaves. Release 1.3's tree, built on the
placement of the 888 ps flow, hung five leaves on it, one a ``BUFx16f``,
under the same ``BUFx12f`` driver. The table gives both nets as the
routed netlists hold them.

============================  ==============================  ==============================
Net                           Release 1.2 (run 024's design)  Release 1.3 (run 028)
============================  ==============================  ==============================
Driver                        ``BUFx12f`` clkbuf_3_10__f      ``BUFx12f`` clkbuf_3_9__f
Leaf buffers                  4 ``BUFx12f``                   4 ``BUFx12f``, 1 ``BUFx16f``
Memory clock gates            rows 1, 3, 5, 7 (``ICGx4``)     rows 1, 3, 5, 7 (``ICGx4``)
Worst gate clock pin, SS      47.6 ps (run 024)               58.3 ps (run 028)
============================  ==============================  ==============================

Both figures come from the clock report's SPEF of their time, which took
every via at 0 ohm (run 030). With the kit's via resistances the release
1.3 gate reads 63.3 ps.

1.2 Change
----------

The tree stage now bounds the memory branches of a parent net
(``CLOCK_MEMORY_PER_PARENT``, 1 in the partition, no bound at the top) and
then gives every clock net above the leaves whose slowest load reads over
``CLOCK_STRONG_SLEW`` (45 ps in the partition at the stage's own
estimate, none at the top, as below) the strongest clock buffer as its
driver (commits bb9094b, 8622d41 and b8ece13). Leaf nets keep their
buffers. The trials at the tree stage, on the
partition's placement of this flow and on release 1.3's top placement,
read as follows (the stage's estimate, SS).

===================================  ==============  ============================================
Tree stage                           Worst pin       Where
===================================  ==============  ============================================
Partition, release 1.3's choice      75.5 ps         row 7 gate, ``clknet_3_9__f_clk``
Partition, one branch a parent       56.0 ps         row 5 gate, 59.2 um from its leaf
Partition, and stronger drivers      49.0 ps (gate)  4 drivers changed, 2 of them memory parents
Partition, stronger leaf drivers     50.3 ps         58 drivers changed, rejected below
Top, release 1.3's settings          57.7 ps         ``clkbuf_3_0_0_clk/A``
Top, stronger drivers                52.4 ps         14 drivers changed
===================================  ==============  ============================================

A first trial that also changed the leaf buffers left the partition's
edge-row inputs with +4.8 ps of setup at SS and +4.4 ps of hold at FF in
the flow, against +7.3 ps and +7.5 ps without the stronger drivers. The
stronger leaves moved the edge-row registers' clock against the port
budgets, so leaf nets are left out. The partition, routed to the end in
both versions, reads as follows on the flow's parasitics.

=====================================  ==============  ==============
Partition, routed, 888 ps              One a parent    And stronger
                                                       drivers above
                                                       the leaves
=====================================  ==============  ==============
Worst clock pin at SS                  52.3 ps         49.2 ps
Setup at SS, flow                      +7.3 ps         +5.1 ps
Hold at FF, flow                       +7.5 ps         +6.6 ps
Setup and hold, sign-off (slack only)  +8.8, +8.2 ps   +6.3, +7.1 ps
=====================================  ==============  ==============

The right-hand column's sign-off figures are those of the final
partition (commit 9bc4f4c, section 3.1), which also moves twelve clock
cells at its row ends.

At the top the same rule changed six drivers at 45 ps, and its ECO then
kept +0.9 ps of hold at FF on the event-bus landing, whose hold repair
stops at setup's margin there. At 50 ps two drivers changed and hold
read +0.6 ps. Without the rule the top reads +9.4 ps of setup at SS and
+6.9 ps of hold at FF in the flow, so the top keeps its tree as built
(``CLOCK_STRONG_SLEW`` 0, commit b8ece13).

The own clock report, on the sign-off extraction, reads the worst clock
pin of each level as follows (``make check-clocks``, 888 ps). Release
1.2's layouts were rebuilt from commit dc38bbf for its column.

===================================  ==============  ==============  ==============
Worst clock pin at SS                Release 1.2     Release 1.3     Commit b8ece13
===================================  ==============  ==============  ==============
Partitions                           50.0 ps         63.3 ps         49.2 ps
Top                                  50.1 ps         56.5 ps         53.1 ps
===================================  ==============  ==============  ==============

The partition's worst pin is now row 5's memory gate, 59.2 um from its
leaf. The top's is ``clkbuf_3_4_0_clk/A``, on a trunk net. Run 032 gives
the figures of the final layouts.

2 Hold at FF, flow against sign-off
===================================

2.1 Cause
---------

The top's flow read +9.9 ps of hold at FF on ``ev_data[134]`` where its
sign-off read +5.8 ps. The flow's session was rerun on the final layout
of release 1.3 with the path reported in full and set against sign-off's
``hold.rpt``. The SPEF that each reads is the term that differs. The
layout tool's own extraction gives the top's clock nets 2 to 10% less
capacitance than the open extractor with the kit's via resistances,
which sign-off runs, and 1 to 2% less resistance. The capture clock of
the landing register then arrives at 252.2 ps in the flow and at 259.2 ps
at sign-off. Read into the flow's own session, sign-off's SPEF gives
+6.9 ps. The last 1.1 ps is the input budget's reference register, which
the flow chooses over both of its corners and sign-off over FF alone.

=========================================  =========  ==========
``ev_data[134]``, release 1.3, FF          Flow       Sign-off
=========================================  =========  ==========
Reference register arrival, early          219.0 ps   222.1 ps
Data arrival at D                          278.5 ps   281.4 ps
Capture clock, late                        252.2 ps   259.2 ps
Slack                                      +9.9 ps    +5.8 ps
Slack, flow session with sign-off's SPEF   +6.9 ps
=========================================  =========  ==========

The layout tool's extraction options did not close the gap: ``-exact``,
``-coupling_threshold 0.1`` and ``-context_depth 5 -cc_model 12`` each
left +9.87 ps, and ``-lef_res`` +9.31 ps. Setting the cut layers'
resistance in the database before that extraction changed nothing. The
partition's views were already written one corner a session, and the
flow's FF mode already carries FF's derates (run 027).

2.2 Change
----------

The ECO's readings before and after its repair, the final stage's
report and each timing view now read a SPEF that the open extractor
writes from the stage's DEF, with the kit's via resistances
(``flow/extract.tcl``, commit ce55357). For the top's layout of release
1.3 it is identical, below its header, to the SPEF that sign-off wrote.
The partition's hand-off SPEF is that file too. Each extraction takes
about 25 s at the top.

With it the ECO sees what sign-off sees. On the first layouts of this
run, the top's ECO read -3.0 ps of hold at FF and -13.6 ps of setup at
SS before its repair, and repaired them to +10.2 ps and +14.1 ps. The
flow and sign-off then read as follows (sign-off with ``--only
slack,electrical`` at 888 ps, partition and top of commit ce55357).

==========================  ==========  ==========  ==========  ==========
Hold at FF                  Release 1.3             Commit ce55357
--------------------------  ----------------------  ----------------------
Level                       Flow        Sign-off    Flow        Sign-off
==========================  ==========  ==========  ==========  ==========
``lrp_part``                +9.9 ps     +10.3 ps    +7.5 ps     +8.2 ps
``lrp_top``                 +9.9 ps     +5.8 ps     +10.2 ps    +9.5 ps
==========================  ==========  ==========  ==========  ==========

The partition's hold at FF stays under its 15 ps margin. Its worst hold
paths are the edge-row inputs, whose setup at SS binds at the 888 ps
grade: the ECO's hold repair stops there (RSZ-0064) rather than take
setup below its 5 ps margin.

3 The other moved figures
=========================

Release 1.2's layouts were rebuilt from commit dc38bbf, and the sign-off
command ran ``--only ir`` on its partition and ``--only clocks`` on its
top, each into a folder of its own. Both gave run 024's figures exactly,
so their reports stand for run 024's below.

3.1 Partition static drop
-------------------------

The worst points of both rails lie at the east end of the row segments
that stop at x = 76.95 um, beside the third memory column, in both
releases. The last M2 to M5 via stack on those rails stands 5.2 um back,
at x = 71.77 um. The next M5 pair lies over the memory channel with no
stack to the rows. The VSS point is the root buffer of row 5's write gate
(``clkbuf_0__08646_``, ``BUFx24``), and the VDD point is the rail's last
site past row 4's root, where a hold buffer stands in release 1.3 and a
load buffer stood in release 1.2.

===============================  ===============================  ===============================
Figure                           Run 024 (rebuilt)                Run 028
===============================  ===============================  ===============================
VDD drop, 941 ps                 0.50%, 3.50 mV                   0.64%, 4.48 mV
VSS drop, 941 ps                 0.60%, 4.21 mV                   0.68%, 4.79 mV
Drop at the last stack, VDD/VSS  1.39 / 1.32 mV                   1.76 / 1.82 mV
Row 4 write-gate root            19.0 uW, 4 ``BUFx12f`` leaves    28.5 uW, 64 registers directly
Row 5 write-gate root            19.9 uW, 4 ``BUFx12f`` leaves    30.1 uW, 64 registers directly
Hold buffers in the partition    7,433                            6,829
===============================  ===============================  ===============================

The tree built on the 888 ps flow's placement gives each write gate a
single level, so the root drives the row's 64 write registers itself and
draws half as much again, on a rail fed from one side. The tree stage
rerun on that placement with 941 ps constraints, and with the libraries
read as in release 1.2, gave the same subtrees. The current within the
grid cell around each point is about unchanged (138 to 144 uW), and the
hold buffers are not the cause. At 888 ps the workload draws 5.8% more,
which gives 0.68% and 0.72%.

The cause is the row ends that lie 2 to 5 um past their last via stack
(0.9, 2.1, 4.0 and 5.2 um at the four memory columns). One M5 pair inside
each row end beside a memory halved the two roots' drop in a trial (4.43
to 2.02 mV and 4.79 to 2.21 mV). That is a change of the grid, which
this release keeps.

``make signoff`` at commit b8ece13 then failed ``lrp_part_1125`` on the
drop: VSS 0.803% against 0.8% at 888 ps, 5.62 mV at the same root, which
the new tree had left 4 um past the last stack beside a second root
(``clkbuf_0__08605_``) and some 200 hold buffers of the memory's write
data. ``lrp_part`` passed at 941 ps with 0.758%. The tree stage now moves
every cell that drives a clock net and lies more than 3.0 um from the
nearest stack foot on either rail of its row onto that stack
(``CLOCK_STACK_REACH``, commit 9bc4f4c). Twelve cells moved, all at the
row ends of x = 76.95 um, each 3.1 to 4.6 um west, among them the roots
of rows 4 and 5 and row 5's write gate. The sign-off command's ``ir``
check on ``lrp_part_1125`` then read as follows.

===========================  ==============  ==============  ==============
Drop at 888 ps               Run 028         Commit b8ece13  Commit 9bc4f4c
===========================  ==============  ==============  ==============
VDD                          0.68%           n/a             0.555%
VSS                          0.72%           0.803% (fail)   0.57%
VSS worst point              row 5's root    row 5's root    ``clkbuf_0__08648_``
                                                             (106.5, 138.8)
===========================  ==============  ==============  ==============

The new worst point lies at the row ends of x = 108.16 um, 2.4 um past
their last stack, inside the reach.

3.2 Top port registers about their mean
---------------------------------------

The sign-off command's item ``port_skew/func/SS/clk`` reads
``land_data[65]`` at 396.1 ps against a mean of 407.6 ps in run 024, and
``land_data[2]`` at 406.0 ps against 427.3 ps in run 028. The mean of the
top's registers moved by +19.7 ps, most modules by +20 to +27 ps, and the
event-bus landing registers (``u_ev_land``, 1,667 registers) by +9.4 ps
only. At the tree stage's own estimate the landing registers and the
scorer lie together (434.8 and 434.9 ps). On extracted wires they lie
22 ps apart, against 5 ps in release 1.2: most of release 1.3's leaves
hang on ``BUFx12f`` parents where release 1.2 had ``BUFx24`` and
``BUFx16f``, and the estimate's error differs by branch. The figure is
within its 44 ps window at 888 ps. The early landing clock gives the
``ev_`` inputs about 12 ps of hold at FF and costs as much setup at SS,
so no change was made for it.

3.3 Top clock skew
------------------

The skew is the latest minus the earliest ``clk`` register arrival at
SS, which the ``sink`` rows of the clocks check reproduce exactly. The
early end stays about 24 ps before the mean. The late end grew from
10.4 ps to 15.0 ps after it, at ``g_ring[1].pair_write[1]`` (442.3 ps),
part of the group that moved in 3.2, so it has the same cause. The
sign-off command sets no limit on it, and the skew across the levels
reads 72.0 ps of 100 ps in run 028.

4 Review cases on the RTL
=========================

``review_r14_prior_off_after``, ``review_r14_prior_off_offered`` and
``review_r14_wrap`` ran on the model only. A bench of their own,
``tb/lrp_tb_settings.sv``, drives the design through the signed-off
bench's protocol file, applies the register writes between frames that
a case folder lists (``regs_frames.hex``), and takes the 1,025-column
frame. The model writes both PRIOR_EN cases with their writes between
frames and checks them by running the files again. ``make
bench-review-r14-rtl`` runs the two PRIOR_EN cases in CI, and ``make
bench-review-wrap`` generates the wrap case's files at run time and runs
it in ``make signoff``. The locked bench, the case folders and the
locked list ``tb/review_r14_model_only`` are unchanged. ``make
bench-review-r14`` reports the list's three settings-bench cases as run
there and the two R20 reset cases as run on no bench. A first version
shortened the list, and the sign-off command's lock check failed on it in
CI, so the list was restored.

==================================  =======  ===============================  =========
Case                                On RTL   Size                             Run time
==================================  =======  ===============================  =========
``review_r14_prior_off_after``      pass     3 frames, PRIOR_EN 1, 0, 1       28 s both
``review_r14_prior_off_offered``    pass     3 frames, PRIOR_EN 1, 0, 1
``review_r14_wrap``                 pass     1,070,170 beats, 33,248 points   69 s
==================================  =======  ===============================  =========

The bench's checks failed as they should on corrupted copies: a changed
point (``MISMATCH case bad_point: point 98``), a changed DMA-out record,
a dropped register write, a wrong status, writes out of frame order and a
changed wrap point. One weakness was found: ``prior_off_after`` gives the
same outputs whether PRIOR_EN is high or low in frame 1, so only
``prior_off_offered`` shows that a write between frames took effect. The
design review lists it, and the case stays as it is.

5 Survivors
===========

One attempt was made to prove each survivor's level equal to the RTL
from reset, within one hour of wall time for the three. ``make
prove-survivor-NAME`` builds the mutated copy from its edit in
``verif/survivors.txt`` in the build folder and runs a sequential
equivalence check in the checker's reset mode: the original RTL as the
synthesis tool's reference against the mutant read to gates by Yosys,
``rst_n`` low for six ticks (at the top also ``reg_rst_n``), then the same
free inputs on every tick, ``scan_en`` included, with registers free to
pair in any way. Every memory is a box in both designs, compared at each
pin on every tick, which is sound and stricter than equal contents. Top
draw 101 changes only ``u_part0`` and is checked at the partition. ``make
prove-survivors`` fails unless all three are proved.

====  ==============================================  ========  =========  ==========
Draw  Mutated line                                    Level     Wall time  Outcome
====  ==============================================  ========  =========  ==========
P0    ``lrp_part_in.sv`` 334, ``r4_hbeat == 3'd2``    lrp_part  821 s      undecided
      stuck at 1 in ``distance_step``
T4    ``lrp_cand_out.sv`` 51, ``cand_valid`` of       lrp_top   917 s      undecided
      ``u_part2`` stuck at 1
T101  ``lrp_part_in.sv`` 228, ``r4_hbeat == 3'(k)``   lrp_part  830 s      undecided
      stuck at 1 in the gate of ``g_head[5]``
====  ==============================================  ========  =========  ==========

Each search ended at its 900 s budget with ``Verdict: INCONCLUSIVE (exit
2): budget-exhausted``. The checker gives no bound or induction depth for
such an end, only that no relation between the two designs' registers was
found and that no run reached a case in which they part. The same script
proved the unchanged partition in 91 s and refuted partition draw 98, a
mutant the benches catch, in 123 s (a difference at ``we_in`` of
``g_row[0].u_row.u_sram.u_mem`` after 72 frames), which is its bad-input
demonstration. It ended undecided on the unchanged top (947 s) and on
partition draw 21, which the benches also catch (764 s), so an undecided
outcome here is no evidence of equivalence. A bounded search with
SymbiYosys on draw 21 reached step 9 of 72 in 600 s and was dropped. No
survivor was refuted, so no bench case was added.

The three survivors therefore rest on the argument of run 011, section 5,
and the traces of run 013. One open point of that argument was found by
reasoning and not checked: for top draw 4 it also needs that no
partition loads new candidates while partition 2 hands its rows over. The
gate admits the next event while a collection is pending, and if that
event's load could land inside partition 2's handover, the RTL would wait
on its low valid where the mutant hands over stale rows.

6 Not checked
=============

The grid fix of 3.1 was tried on the drop only, and is not taken. The
partition of commit 9bc4f4c was judged by ``--only ir,slack,electrical``
at 888 ps before run 032. Neither port spread nor skew at the top was
changed by a setting of its own.
