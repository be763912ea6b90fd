..
   ===========================================================================
   033-release-1.5-faults.rst
   Release 1.5: four RTL faults and the clock-trunk scope
   ===========================================================================

========================================================================
Run 033: release 1.5, four RTL faults and the clock-trunk report's scope
========================================================================

Release 1.4 (commit 9bc4f4c, run 032) has four faults in the top's RTL,
each shown on the RTL with given inputs, and a clock-trunk layer report
that counted fewer nets than the requirements name. This run gives the
cause and the mend of each, with a test that fails on release 1.4's RTL
and passes on the mended RTL, and the layout trials at 888 ps that led to
release 1.5's flow. Run 034 is ``make signoff`` of the result. The
partition's RTL, the locked bench, the cases, the limits, the outline and
the macro places are unchanged.

Each new test is a bench of its own beside the locked top-level bench,
run in CI. The table gives the tests.

=====  ============================  ==============================  ============================
Item   Bench                         Make target                     Runs
=====  ============================  ==============================  ============================
1, 3   ``tb/lrp_tb_dmi_loss.sv``     ``bench-dmi-loss``,             21 loss cases, a slow host,
                                     ``bench-dmi-reset``             an intact stream; 2 reset
                                                                     cases
2      ``tb/lrp_tb_reset_order.sv``  ``bench-reset-order``,          power-up, cut access,
                                     ``bench-reset-order-4state``    ``reg_rst_n`` cut, plain
                                                                     frame; 3 four-state runs
4      ``tb/lrp_tb_period.sv``       ``bench-period``                2 frames of 12 columns,
                                                                     ``PRIOR_EN`` high and low,
                                                                     at 3 and 6 candidates
=====  ============================  ==============================  ============================

1 DMA-in read that waits for a lost beat
========================================

A column read ended only on a beat with ``tlast`` or on a waiting beat of
the next frame's tag. With frame 0's last one to three record beats lost,
frame 1's read of the damaged column waited for ever: the gate scores
column c only after column c+1's records are read, and admits event e
only after column e-1's windows are predicted, so scoring, both output
streams and the event bus stopped. A host that offers records early hit
the same with frames of one or two columns, since frame 1's own records,
which would end the read, wait for the scoring of column 0.

``lrp_dmi`` now ends a read after 65,536 cycles in a row with no beat on
``dmi_`` (a 16-bit count from the landing and look-ahead flops, so the
pin drives no new path). The read then sets ``DMI_ERR``, its records are
invalid, and the frame's later reads end at once, as after a beat of the
next frame's tag. The bound, about 62 us at 1.0625 GHz, lies far above
any host latency, since a storing host holds the whole previous frame
before the next frame's first event is taken. It is a rule on the host
in the interface specification, sections 3.3 and 3.4, and the
integration notes, section 8. A gap of 65,535 cycles before frame 0's
last beat gives no error, and the outputs match the model.

``bench-dmi-loss`` stores what ``dmo_`` writes and offers it on ``dmi_``,
with frame 0 of 2 to 6 columns and 1 to 3 last beats lost, and early
offers with frames of 1 and 2 columns. Every point and record is checked
against the reference model, and ``STATUS`` after frame 1 and at the end.

=============================  ===================================================  ===============
RTL                            ``make bench-dmi-loss``                              Commit
=============================  ===================================================  ===============
Release 1.4                    2 of 23 pass; each loss case "nothing moved for      6cca835 (bench)
                               200000 cycles waiting for frame 1"
Mended                         23 of 23 pass, 31 s of runs; also at 6 candidates    aec9ab7
=============================  ===================================================  ===============

2 A reset order that gives an access nobody requested
=====================================================

``lrp_regs`` took a request as soon as its own reset ended. It read
``req_level``, which the ``reg_clk`` side clears only three ``reg_clk``
edges after ``reg_rst_n`` falls, and the request fields, which copied the
pins on every ``reg_clk`` edge. A request level left from power-up, or
from an access that both resets cut, was taken with whatever the idle
pins held.

``reg_rst_n`` now also passes a two-stage synchronizer in ``clk`` and one
more register, and the ``clk`` side takes a request only while that copy
is high. It falls within four ``clk`` cycles of the pin, before the
``reg_clk`` side clears its level, and rises after the synchronized level
shows the clear. ``lrp_reg_if`` holds the request fields from the edge
that raises the level until after it falls. Either part alone leaves a
case: with the first only, a cut 0.25 ns before that edge still wrote
AMB_TOL. The qualified crossing of ``access_*`` in the top's sign-off
configuration now gives that reason, and the reset crossing names the new
synchronizer.

============================  =====================================================  ========
RTL                           ``make bench-reset-order``, ``-4state``                Commit
============================  =====================================================  ========
Release 1.4                   5 of 6 fail: "PEAK_MIN (0x10) reads 0x000007ff, reset  b7d33ad
                              value 0x00000010" (48 of 48 power-ups); "AMB_TOL       (bench)
                              (0x0c) reads 0x0000abcd, reset value 0x00002000" (21
                              of 21 cuts); four-state 3 of 3 fail ("CTRL (0x04)
                              reads 0x0000000X")
Mended                        6 of 6 and 3 of 3 pass, 29 s and 5 s                   513f627
============================  =====================================================  ========

The issue's four-state symptom (control outputs unknown through a plain
frame) did not appear on release 1.4's RTL with the request flop started
unknown, since an unknown condition takes the else branch in the
simulator. The four-state frame run starts that flop at 1, where release
1.4 fails.

3 DMA-in ready assertion in reset
=================================

The assertion that ``dmi_tready`` implies ``dmi_tvalid`` was disabled
only by ``lrp_dmi``'s synchronized reset, three cycles after the pin
falls, while ready rises two cycles after a beat shows. A beat withdrawn
as ``rst_n`` fell left ready high without valid. The assertion now judges
ready without valid four cycles late, and only if no reset has come by
then, and checks the tag whenever a beat is taken. The other assertions
on ready and valid (``lrp_dmi``, ``lrp_emit``, ``lrp_part_in`` and the
protocol checker) read internal state or the pin's reset, and have no such
window.

=============  ============================================================  ========
RTL            ``make bench-dmi-reset``                                      Commit
=============  ============================================================  ========
Release 1.4    fails: 172 reports of "Assertion failed" at ``lrp_dmi``       0ffca90
               line 238
Mended         2 of 2 pass; a beat withdrawn outside reset is still          8e09a75
               reported, and that run passes only if it is
=============  ============================================================  ========

4 Event period at 6 candidates
==============================

At 6 candidates column 0 was scored only once column 1 was collected,
at the end of event 2, and event 4 was admitted only after column 0's
scoring, column 3's record read and its prediction, one after another.
Event 3 took 1,855 cycles. Letting column 3's read go ahead of column 0's
scoring (``lrp_gate``; column 3's ring slot holds no column of the frame)
moved the step to event 4, also 1,855 cycles: a read that waits for a
scoring to free its slot and the prediction after it take 99 cycles from
the end of that scoring, against 50 for the collection that admitted the
event before, and the steady period of 1,806 cycles left 38. The scorer
now reads a pixel's own peak pair in the cycle in which the pixel before
reads its last neighbour (``lrp_score``), so a column's scoring takes
32 x 9C + 1 cycles in place of 32 x (9C + 1), and the steady period falls
to 1,775. An assertion in ``lrp_gate`` checks that no read runs more than
three columns past the oldest column that scoring still reads; reads one
column further ahead fail it and the output check.

==========================  ================================  ================================  ========
``make bench-period``       3 candidates                      6 candidates                      Commit
==========================  ================================  ================================  ========
Release 1.4                 events 0 to 3: 1,035, 1,086,      1,035, 1,086, 1,086, 1,855;       9b9cbec
                            1,086, 1,086; steady 1,086        steady 1,806; FAIL "frame 0       (bench)
                                                              event 3 takes 1855 cycles"
Mended                      unchanged                         1,035, 1,086, 1,086, 1,775;       62c5866,
                                                              event 4 1,824 with ``PRIOR_EN``   7a5180b
                                                              high; steady 1,775; PASS
==========================  ================================  ================================  ========

The frame-end figures of the specification, section 4.2, were measured
again on the mended RTL (commit 8f2c73c).

5 Clock-trunk layer report and routing rule
===========================================

The flow's trunk list (layer range and routing order), its access and
keep-out steps, the final report and the own check each counted a clock
net as trunk only when no load was a register or memory, or every load a
buffer. The memory gates' parent nets, the nets into the other clock
gates and, at the top, the nets to the partitions' ``clk`` pins dropped
out. One definition now serves all of them (``trunk_nets`` in
``flow/util.tcl``, and ``scripts/clock_layers.py``): a clock net whose
loads include a tree buffer, a clock gate whose output is a trunk net, or
a partition's clock pin. A gate on a trunk net gets a buffer's pin
access. Tree cells stay locked clear of the straps to the end of global
routing, since the repairs' legalizing moved one back under an M5 strap.

The corrected check failed on release 1.4's layouts, which is its test on
a bad input.

==========  ===========================  ===========  ====================  ================
Level       Layout, check                Trunk nets   Shapes below the      Stray wire
                                                      trunk outside pin
                                                      access
==========  ===========================  ===========  ====================  ================
Partition   release 1.4, old check       99           0                     0
Partition   release 1.4, new check       119          391                   73.9 um
Top         release 1.4, old check       94           0                     0
Top         release 1.4, new check       104          304                   117.6 um
Partition   new flow                     119          0                     0
Top         new flow                     109          16 (M5 12, V5 4)      0.59 um
Top         new flow, M6 opening         112          0                     0
==========  ===========================  ===========  ====================  ================

At the top each net to a partition's ``clk`` pin dropped from M6 to the
pin's M5 about 0.1 um south of the outline, since the partition's
abstract blocked all of M6. The partition now keeps M6 free of its own
wires 0.3 um each side of ``clk`` and 0.4 um deep, and its abstract
leaves that opening (commit 975fd27), so the drop lies inside the
outline.

6 Layout trials at 888 ps
=========================

Each trial ran ``make flow`` and the sign-off command with ``--only
slack,electrical`` on both levels at 888 ps. Worst slack at SS (setup)
and FF (hold), in ps:

==================================================  ==========  ==========  ==========  ==========
Layouts                                             Part setup  Part hold   Top setup   Top hold
==================================================  ==========  ==========  ==========  ==========
Release 1.4 (run 032)                               +6.3        +7.1        +9.8        +10.3
Release 1.4 RTL, new trunk scope                    +2.1        +8.0        +10.2       +5.0
Release 1.4 RTL, scope and M6 opening               +2.1        +8.0        stopped     stopped
Mended RTL, new trunk scope                         +2.1        +8.0        +6.9        +1.4
Mended RTL, scope and M6 opening (commit 1019cc6)   +2.1        +8.0        +8.9        +10.1
==================================================  ==========  ==========  ==========  ==========

The partition's setup at 888 ps binds on ``edge_w_in[13]`` into
``rows_q[0][13]``, a port path whose budget follows the tree, which the
wider trunk rule changed. The top's hold at FF binds on the event-bus
landing (``ev_data`` into ``u_ev_land.land_data``) in every trial, and
moves by up to 9 ps from tree to tree (the trial on release 1.4's RTL
with the M6 opening stopped in the top's ECO on hold at FF, -4.1 ps into
``land_data[144]``), since the input budget follows the
reference register's arrival while the landing registers sit on their own
branch. One trial with the top's hold margin at 15 ps was stopped
unfinished when the M6 opening had passed, and gives no figure.

7 Found and not mended
======================

A probe of the register copy found that for the first event of every
frame the partitions may take the previous frame's settings: the copy in
``lrp_regs`` updates on the ``clk`` edge at which ``lrp_part_in`` samples
``cfg_`` with the first beat. In the bench's ``regs`` test the partitions
sampled ECHO_MIN 0x100, 0x30 and 0x100 at frame starts where the new copy
held 0x30, 0x60 and 0x30, and column 0's echo compare uses that value. The
bench passes, so no case exercises it. The issue of this release allowed
no other work, so it is listed open and not mended.

Correction, read later in ``lrp_part_in`` and specification section 4.1:
the partitions take the settings with the first beat of every event, and
in event 0 they serve only the centre column before column 0, which is
never written out. Column 0's admission, level and peaks are decided in
event 1 with the frame's own copy, so the item has no effect at the
ports; the sentence above that column 0's echo compare uses the old value
is wrong. The README no longer lists it.

The new time-out branch in ``lrp_dmi`` is not reached by the signed-off
bench, so line coverage of the top falls from 99.6% to 99.3% in the
sign-off command's coverage check.
