..
   ===========================================================================
   037-clock-figures-traced.rst
   Release 1.5's flat clock figures against release 1.4's, traced to cells
   ===========================================================================

=====================================================================
Run 037: release 1.5's flat clock figures against release 1.4's
=====================================================================

The README listed as open that the own clock report reads more skew
across the levels on release 1.5's layouts than on release 1.4's (84.5
against 54.0 ps, limit 100 ps), more insertion to every register (481.0
against 454.4 ps, limit 595 ps) and a wider spread of the partitions'
``clk`` pins (204.4 to 222.2 ps against 206.5 to 209.8 ps), with the
cause not traced. This run traces them. It changes no design, flow or
limit, and signs nothing off.

1 What ran
==========

Three top layouts were read, each with the own clock report
(``make check-clocks``) and the new ``make clock-trace``
(``scripts/clock_trace.tcl``), which loads the flat design as the clock
report does and writes, at SS and the 1.0625 GHz grade, every clock cell
on the path to each partition's ``clk`` pin, to the earliest and latest
registers, and to the latest register behind each of the top's clock
gates, with each cell's input arrival and slew. It judges nothing.

=========  ============================================  =========================================
Tree       Layouts                                       Build
=========  ============================================  =========================================
1.4        commit 9bc4f4c (release 1.4), both levels      ``make -j2 flow THREADS=4`` in a clean
                                                          clone, own build folder (7 min)
hybrid     release 1.4's flow and partition, release      the same folder copied, ``rtl/`` of
           1.5's RTL (``rtl/`` of 876f6d2)                876f6d2 checked out, ``make flow``
                                                          (only the top ran again, 2 min 46 s)
1.5        commit 876f6d2 (release 1.5)                   run 035's layouts, read in place
=========  ============================================  =========================================

The rebuilt 1.4 tree gives the figures that run 032 recorded (skew
across the levels 54.0 ps, insertion 454.4 ps, partition pins 206.5 to
209.8 ps, clock transition 55.4 ps), and the 1.5 reading gives run 035's,
so both layouts are those of their releases. Between 9bc4f4c and 876f6d2
the top's RTL changed in ``lrp_dmi``, ``lrp_gate``, ``lrp_regs``,
``lrp_reg_if``, ``lrp_score`` and ``lrp_top`` (the release 1.5 mends; the
top has 6,215 registers against 6,195), the partition's RTL did not, and
the flow changed the clock-trunk definition, the trunk cells' placement
from global routing on, the M6 opening over the partition's clock pin
and the routed ECO. The tree stage's script (``flow/cts.tcl``) and its
settings did not change.

2 Figures
=========

Own clock report, SS, 1.0625 GHz grade (ps):

======================================  ===========  ===========  ===========
Figure                                  1.4          hybrid       1.5
======================================  ===========  ===========  ===========
skew across the levels (limit 100)      54.0         82.1         84.5
insertion to every register (595)       454.4        442.9        481.0
partition pins u_part0 .. u_part3       209.8 206.5  188.5 183.3  220.2 221.7
                                        207.5 207.1  166.2 194.5  204.4 222.2
spread of the four pins                 3.3          28.3         17.8
skew inside a partition                 50.4         50.4         51.0
earliest register                       400.4        360.8        396.5
                                        (u_part1)    (u_part2)    (u_part2)
latest register                         454.4        442.9        481.0
                                        (top,        (top,        (top,
                                        ungated)     bank 1)      bank 1)
top, ungated registers (4,721 / 4,741)  423.1-454.4  390.7-433.2  435.9-464.3
top, behind collect bank 0's gate       440.0-446.1  422.2-426.5  469.3-477.2
top, behind collect bank 1's gate       441.1-445.9  436.5-442.9  455.5-481.0
======================================  ===========  ===========  ===========

The flow's own clock report at the tree stage (``cts/clock_tree.rpt``,
SS, on estimated wires) already shows the pins apart: 189.8 to 193.5 ps
in 1.4 (3.7 ps), 159.4 to 182.1 ps in the hybrid (22.7 ps) and 193.1 to
205.9 ps in 1.5 (12.8 ps). Routing and the extraction that the clock
report reads add about the same to each pin and keep their order.

3 Cause
=======

**Skew across the levels** is the latest register less the earliest. In
1.5 the earliest is ``u_part2/u_in.r1_data[31]`` at 396.5 ps (the
partition pin that the top's tree reaches first, 204.4 ps, plus the
partition's earliest branch) and the latest is
``u_collect.g_bank[1].entries[12][0]`` at 481.0 ps, behind collect bank
1's clock gate. Against 1.4, the earliest moved 3.9 ps earlier and the
latest 26.6 ps later.

**Partition pins.** In 1.4 the top's tree reaches the four pins through
four buffers, two pins on each of two third-level buffers, and they
arrive within 3.3 ps. In 1.5 it reaches them through five buffers, each
pin on a branch of its own; the wire delays along those branches differ
(about 34 ps of wire on the way to ``u_part0``, about 21 ps to
``u_part2``), and the pins spread over 17.8 ps. The hybrid, release 1.4's
flow with release 1.5's RTL, spreads them over 28.3 ps and reads 82.1 ps
of skew across the levels. So the spread comes from the tree that the
tree builder builds on a given netlist and placement, at the tree stage,
not from release 1.5's flow changes: the tree stage balances every sink
of the top together and holds no bound on the four pins among
themselves.

**Insertion.** The latest registers of 1.5 sit behind the collect
banks' clock gates. Bank 0's gate hangs on a leaf that the tree reaches
at 303.5 ps, where in 1.4 both gates hung on one at 275.7 ps, so all 737
registers behind it are about 30 ps later. Below bank 1's gate, which
the tree reaches at 275.5 ps as in 1.4, there are three buffers as in
1.4, but the second drives six loads, up to 87 um away on the M6/M7
trunk (``clkbuf_2_0__f__07138_``, the driver that the routed
ECO made a BUFx24 in release 1.5), and the leaf buffers at its far end
read 56.8 to 57.7 ps of slew at their inputs. The registers behind the
gate spread from 455.5 to 481.0 ps (1.4: 441.1 to 445.9 ps). The top's
ungated registers are 10 to 13 ps later than in 1.4 too. In the hybrid
the insertion is 442.9 ps, so the rise to 481.0 ps comes with release
1.5's flow as well as its RTL; the tree stage's own estimate of the
top's insertion is already 461.9 ps in 1.5 against 427.9 ps in the
hybrid and 440.3 ps in 1.4. Which of the flow's changes moves the tree
at that stage, where the stage's script is unchanged, was not traced
further. The inputs that differ there are the partition's views
(release 1.5's partition layout and its abstract with the M6 opening)
and, through them, the top's netlist: synthesis reads the partition's
timing view, and the hybrid's top netlist differs from release 1.5's
(119,629 lines against 119,576) though both come from the same RTL. The
partition's clock insertion in its SS view is within 1.4 ps between the
two (``max_clock_tree_path`` 218.99 to 238.44 ps in release 1.4's view,
218.19 to 237.64 ps in release 1.5's).

4 What would hold them
======================

Not tried in this run, as each needs a new layout and a new sign-off:
a step after the tree that brings the four partition pins to a common
arrival (a delay buffer or a smaller driver on the early branches, by
query of the pins' arrivals as the tree stage's other steps do), and a
bound on the depth and wire length below the top's clock gates, or the
two collect-bank gates on one parent net as in 1.4. All three figures
pass their limits in every tree read here; the skew across the levels
has 15.5 ps left in 1.5 and 17.9 ps in the hybrid.
