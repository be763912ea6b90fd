..
   ===========================================================================
   timing.rst
   Clocks, budgets, derates and exceptions of both levels
   ===========================================================================

=============================
Kankakee-LRP timing
=============================

This chapter describes the timing constraints of the partition
``lrp_part`` and the top level ``lrp_top``. Each level has one SDC for the
functional mode and one for scan shift, in ``constraints/``. All four
source ``constraints/timing_setup.tcl`` after their clocks and case
analysis. That script sets the clock margins, transition limits, drivers,
loads and derates. Both speed grades use the same files (section 6). Times
are in ps and capacitances in fF.

1 Clocks
========

The design has two speed grades, 1.0625 GHz and 1.125 GHz, named ``1062``
and ``1125`` in the constraints. They differ in the ``clk`` period and in
the top's functional port budgets (section 3). The clocks are given in the
table below for each grade and mode.

===========  ==============  ==============  ===========  ==================
Clock        ``func`` 1062   ``func`` 1125   ``shift``    Levels
===========  ==============  ==============  ===========  ==================
``clk``      941 ps          888 ps          10,000 ps    partition and top
``reg_clk``  10,000 ps       10,000 ps       10,000 ps    top
===========  ==============  ==============  ===========  ==================

``reg_clk`` is asynchronous to ``clk`` in both modes. Every clock has a
setup uncertainty of 28 ps and a hold uncertainty of 10 ps at both grades.
The clock tree budget is 300 ps of insertion inside a partition and 250 ps
from the top's ``clk`` pin to a partition's clock pin. Skew is at most
80 ps among the registers of one partition and 100 ps across the levels.

The registers on port paths must lie within 5% of the grade's period of
their own level's mean arrival, 47 ps at 941 ps and 44 ps at 888 ps,
because every port budget counts from that mean (sections 3 and 4). The
offset between the two levels' means is held by the 100 ps of skew across
the levels and not by this window.

Transitions are limited to 120 ps on data nets and 60 ps on clock nets at
every corner. Every input, clocks included, is driven by a
``BUFx4_ASAP7_75t_R``, and every output carries 10 fF.

2 Derates
=========

Sign-off times each mode and corner in a session of its own and names the
corner's role, so each corner gets its own derates there. Elsewhere the
set-up script looks at the names of the scenes that time the mode being
read. It takes the fast and typical derates only if every scene is an FF,
TT, BC, TC, fast or typical corner, and the SS derates otherwise. OpenSTA
keeps derates per mode and not per corner, so a flow session that times SS
together with TT or FF in one mode gets the SS derates at every corner.
Synthesis, which times one corner, also gets the SS derates. That is the more
pessimistic choice for setup and for hold, since the late derate also
lengthens the capturing clock path.

==========  ==========  ===========  =========  ==========  ===========  ============
Corner      Cells late  Cells early  Nets late  Nets early  SRAMs late   SRAMs early
==========  ==========  ===========  =========  ==========  ===========  ============
SS          1.113       0.95         1.05       0.95        1.166        0.90
TT          1.05        0.95         1.05       0.95        1.10         0.90
FF          1.05        0.95         1.05       0.95        1.10         0.90
==========  ==========  ===========  =========  ==========  ===========  ============

Both speed grades take the same derates. The cells take 5% for on-chip
variation. At SS the late cell derate also holds 6% of ageing over the
fifteen-year grade, so 1.05 x 1.06 = 1.113.
The SRAM macros ``fakeram_256x64`` and ``fakeram_32x46`` have a typical
view only. Their derate is 10% in place of 5%, with the same ageing at SS
(1.10 x 1.06 = 1.166).

3 Port budgets of the top
=========================

Every budget counts from the mean clock arrival at the level's registers.
The SDC takes the clock and reference pin from ``at_mean_arrival``, so that
the same file serves before the clock tree and again after it, with
``clock_tree_built`` set. The minimum delay is 0 on every port at both
grades.

The maximum delays are given in the table below for each grade. Every
port has the same budget as an input and as an output.

==============================================  ===========  ============  ============
Ports                                           Clock        1062          1125
==============================================  ===========  ============  ============
``ev_*``                                        ``clk``      612           578
``dmi_*``, ``dmo_*``                            ``clk``      425           402
``pt_*``                                        ``clk``      375           354
``reg_*`` but the clock and reset               ``reg_clk``  5,000         5,000
``scan_en``, ``scan_in``, ``scan_out`` 0-135    ``clk``      100           100
``scan_in``, ``scan_out`` 136                   ``reg_clk``  5,000         5,000
``rst_n``, ``reg_rst_n`` (inputs)               own clock    0, bounded    0, bounded
==============================================  ===========  ============  ============

The ``clk`` ports of the 1.125 GHz grade keep the share of the period
that the 1.0625 GHz grade gives the outside (612, 425 and 375 of 941 ps,
about 65.0%, 45.2% and 39.9%), rounded up to the next picosecond. The
register port, the scan ports and the resets do not change with the
grade.

The chip keeps the scan pins static in functional mode. Their short
outside share there leaves the top's route to each partition 370 ps beside
the partition's own scan budget of section 4, at both grades. In shift
mode the functional ports keep their grade's budgets against the 10 ns
clocks, and the scan ports take 5,000 ps on their chain's clock.

4 Port budgets of the partition
===============================

The partition has no locked budgets. Its budgets follow from where the
other end of each port sits in the top:

* The top's broadcast registers (``bin_``, the registered reset and
  ``part_index``) sit under each partition, so the wire to the pin is
  short.
* The top's collect and predict registers (``cand_``, ``win_``) sit in the
  north strip, above the partitions.
* The ``cfg_`` buses come from the settings copy in the register block, in
  the west strip, and run along the north strip to each partition's north
  edge (Kankakee-LRP floorplans, section 2).
* The edge buses go from partition to partition across a channel of at
  most 12 um.

Every partition port is registered on both sides, so each port path is
one register-to-register path of one ``clk`` period that crosses one
boundary. Of the period, 28 ps go to uncertainty, which leaves 913 ps at
941 ps and 860 ps at 888 ps. A port budget is the outside's share of that.
It always holds the 100 ps of skew across the levels, because the
partition's budgets count from its own mean arrival and the top balances
the levels' mean arrivals to within that skew. The insertion delays of
300 ps and 250 ps cancel in this count and need no share of their own. A
register of the kit launches in about 70 ps at SS with the late derate,
and its setup is about 30 ps.

The budgets are the same at both grades, because the top's share of each
is built from parts that do not shrink with the period: the skew across
the levels, the launch, the wire and the setup. The 53 ps of the faster
grade come out of the partition's inside share. The budgets and the
inside share at each grade are given in the table below.

=============================  ======  =====  ===========  ===========  ==============================================
Ports                          Dir     Max    Inside 1062  Inside 1125  Outside share
=============================  ======  =====  ===========  ===========  ==============================================
broadcast                      in      350    563          510          100 skew, 70 launch, 180 wire from under the
                                                                        partition
``cfg_*``                      in      350    563          510          the broadcast budget, see below
``win_*``, ``cand_ready``      in      470    443          390          100 skew, 70 launch, 300 wire from the north
                                                                        strip
``cand_valid``, ``cand_data``  out     470    443          390          100 skew, 300 wire to the north strip, 30
                                                                        setup, 40 spare
``edge_*_in``                  in      520    393          340          half of the pair's share, see below
``edge_*_out``                 out     520    393          340          half of the pair's share, see below
scan in ``func``               both    470    443          390          as the north strip
scan in ``shift``              both    5,000  4,972        4,972        half of the shift period
=============================  ======  =====  ===========  ===========  ==============================================

The ``cfg_`` inputs keep the broadcast budget of 350 ps. Their route from
the west strip to the farther partitions is longer than the 180 ps of wire
in that budget allows. Each ``cfg_`` pin feeds an input register directly,
so the partition uses little of its inside share on it, and the top times
the route against the partition's timing views, which hold that inside
delay.

Budgets scaled with the period would break the flat paths, since the top's
parts stay as they are. Scaled by 888/941 the ``win_`` budget would become
443.5 ps, and the partition could take up to about 416 ps inside. The top
still takes its 470 ps of skew, launch and wire, so the flat path would
need about 886 ps against the 860 ps that the period leaves. With the
budgets kept, the flat path needs 470 + 390 = 860 ps at 888 ps.

The edge buses are derived from their physical path. A register at the
east edge of one partition drives its ``edge_e_out`` pin, the top's wire
crosses the channel of at most 12 um straight to the facing ``edge_w_in``
pin, and a register at the west edge of the neighbour takes it. Both
partitions hang on the one top tree, whose partition clock pins differ by
at most K = 100 ps, the skew across the levels. Each partition times its
side from its own mean arrival, so K is all that the two sides must share.

For setup, with output budget O at the sender, input budget I at the
receiver and A the period less the 28 ps of uncertainty, the sender's
inside takes A - O and the receiver's A - I. The whole path fits in the
period when both insides, the channel C and the skew K do, so
O + I >= A + C + K. Twelve microns and one repeater take about C = 15 ps,
so O + I must reach 913 + 15 + 100 = 1,028 ps at 941 ps and
860 + 15 + 100 = 975 ps at 888 ps. Budgets of 520 ps on each side give
1,040 ps, and leave each partition 393 ps inside at 941 ps and 340 ps at
888 ps.

For hold, with minimum output delay m_o and minimum input delay m_i, the
sender's own check keeps its inside at least 10 - m_o and the receiver's
check keeps its inside at least h + 10 - m_i, where h is the register's
hold time and 10 ps the hold uncertainty. The path across holds when the
two together reach K + h + 10 with no help from the channel, which needs
m_o + m_i <= 10 - K = -90 ps. A minimum of -50 ps on each side gives
-100 ps and shares the delay that the skew asks for between sender and
receiver. Each side's minimum path then needs about 60 ps at FF, which
hold repair gives for some 150 ps at SS. The sender spends about 70 ps on
the launch and 20 ps on the route, the receiver 20 ps on the route and
30 ps on the setup. At 888 ps the sender keeps about 100 ps of its 340 ps
in hand and the receiver about 140 ps, and at 941 ps each keeps 53 ps
more. With the whole -100 ps on the sender, its minimum path had to reach
about 140 ps at FF, and the padding took it past the 393 ps that it had
at 941 ps.

Hold does not depend on the period, so the minimum delays are the same at
both grades. Scaled by 888/941 they would be about -47 ps, and each side's
own check would then ask only 57 ps of its minimum path at FF. The layout,
which is closed at 888 ps (section 6), would be repaired to 57 ps where
the 941 ps grade needs 60 ps.

=================  ======  ======  ======  ================================
Ports              Dir     Min     Max     Sign-off entry, in ns
=================  ======  ======  ======  ================================
``edge_*_in``      in      -50     520     ``input_ns = [-0.050, 0.520]``
``edge_*_out``     out     -50     520     ``output_ns = [-0.050, 0.520]``
=================  ======  ======  ======  ================================

The other partition inputs have a minimum of 0, since a sender at the top
holds its data past the skew. The ``cand_`` outputs have a minimum of 0,
and the top repairs their hold on its own route to the north strip.

5 Exceptions
============

Each exception stands in the SDC with its reason right above it. There is
no clock group and no false path but for hold.

=======================================  ====================================================
Exception                                Reason
=======================================  ====================================================
``scan_en`` at 0 in ``func``             Functional mode holds scan shift off.
``scan_en`` at 1 in ``shift``            Shift mode shifts every chain and forces every
                                         clock gate on.
Maximum delay, ``reg_clk`` to ``clk``    Address and write data are held while the request
                                         level passes a two-stage synchronizer, so they
                                         settle within one ``clk`` period of the grade
                                         (941 or 888 ps) before they are taken.
Maximum delay, ``clk`` to ``reg_clk``    Read data is held while the acknowledge level
                                         passes a two-stage synchronizer back into
                                         ``reg_clk``. The same one-period bound applies.
No hold between ``clk`` and ``reg_clk``  The clocks are asynchronous, so the crossing has
                                         no hold relation.
Maximum delay from the resets            ``rst_n`` and ``reg_rst_n`` are asynchronous at the
                                         pins and feed only the first stage of their reset
                                         synchronizers. The one-period bound keeps each
                                         synchronizer close to its pin.
No hold from the resets                  An asynchronous reset has no hold relation to its
                                         synchronizer's clock.
Maximum delay 5,000 ps, ``scan_en`` to   Only where ``scan_en_free`` is set (section 6).
the partition's clock gates              Most gates stand at the head of the tree, some
                                         200 ps before the registers whose mean arrival
                                         the port budget counts from, and the memories'
                                         gates at the leaves. Their test enable changes
                                         only while the clocks stand between shift and
                                         capture, so half of the 10 ns shift period
                                         bounds the enable's way to all of them.
Maximum delay 5,000 ps, ``scan_en`` to   Only where ``scan_en_free`` is set (section 6).
``reg_clk``                              ``scan_en`` changes only while the clocks stand
                                         between shift and capture, and the ``reg_clk``
                                         chain shifts on the 10 ns register clock. Half
                                         of that period, the scan ports' shift budget,
                                         bounds the enable's way to the chain's SE pins in
                                         place of the one-period crossing bound.
=======================================  ====================================================

The maximum delays ignore clock latency, and the hold exceptions are
``set_false_path -hold`` in both directions and from both reset pins.

The top's sign-off configurations list the same crossings. The resets take
the scheme ``reset`` and are listed in ``func`` only. The request and
acknowledge levels are synchroniser crossings, and the held address, write
data and read data are qualified by them.

6 Modes and the flow
====================

The scan ports stand in the RTL, with ``scan_out`` tied low until layout
swaps in scan flops and stitches the chains. The sign-off configurations
list them as inserted at layout, with ``scan_en`` held at 0 for the
functional comparison.

The speed grade is chosen by ``LRP_GRADE``, a Tcl global or an
environment variable, as ``1062`` or ``1125``. ``constraints/grade.tcl``
holds each grade's ``clk`` period and the top's functional budgets of
section 3. The partition's functional SDC and both SDCs of the top source
it, and stop with an error when ``LRP_GRADE`` is missing or names no
grade, so that no grade is taken by default. The partition's shift SDC
holds nothing that depends on the grade. The sign-off configurations
``lrp_part`` and ``lrp_top`` set ``1062`` in each mode, and
``lrp_part_1125`` and ``lrp_top_1125`` set ``1125`` on the same layouts.

The flow closes synthesis, the layout stages and the timing views at the
1.125 GHz grade (``FLOW_GRADE`` of ``1125``). At 941 ps every path has
more time and hold is unchanged, so the layout closed at 888 ps also
serves the slower grade. The flow writes the hand-off SDC of each mode at
each grade into the level's views, for example ``lrp_part_func_1125.sdc``.
The Liberty views hold no period or port budget, so one set serves both
grades.

Two further variables change what the SDC does, and neither is set at
sign-off:

==================  ==============================================================
Variable            Effect
==================  ==============================================================
``scan_en_free``    The functional SDC leaves ``scan_en`` live, so that placement
                    and repair also time the shift paths and repair their hold.
                    It bounds the enable's way to the partition's clock gates
                    and to the top's ``reg_clk`` chain by 5,000 ps (section 5).
``timing_views``    The clock ports get no driving cell, for writing the
                    partition's timing views, into whose every arc the clock
                    driver would otherwise be counted.
==================  ==============================================================

With the ICG's test enable held at 1 in shift mode, OpenSTA passes no
rising edge through the clock gate, so a plain timer leaves the gated
registers, and the memories behind their gates, untimed there. The
sign-off run times them.
