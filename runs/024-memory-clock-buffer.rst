..
   ===========================================================================
   024-memory-clock-buffer.rst
   Memory clock transition: a leaf buffer after each memory's clock gate
   ===========================================================================

===========================================================
Run 024: a leaf buffer after each memory's clock gate
===========================================================

Release 1.2 clocks each SRAM through its own clock gate, and the flow set
that gate where the memory's leaf buffer had stood (run 019). Run 022,
section 6, found the top's memory clock pins over the 60 ps clock
transition limit. This record reads that finding again, gives the cause,
the fix (commits 1dbcbd5 and dc38bbf), a new own check, and ``make
signoff`` at dc38bbf in a clean clone with an empty build folder.

1 The finding read again
========================

Run 022 read the transition at each memory's clock pin. The memories'
Liberty measures transitions between 20% and 80% of the supply, the
standard cells' between 10% and 90%, and the timer reports each pin in
its own library's thresholds. At the gate's output, in the cells'
thresholds, the same edge is a third longer. A timer session of our own
on run 023's layouts (SS libraries and parasitics of the sign-off run,
the project's SDC of ``func`` at SS, propagated clocks) gave:

==========  ===========================  ================================
Level       Memory clock pin (20-80%)    Gate output, ``GCLK`` (10-90%)
==========  ===========================  ================================
lrp_part    53.4 to 54.9 ps              70.9 to 73.0 ps
lrp_top     76.0 to 77.6 ps              101.2 to 103.3 ps
==========  ===========================  ================================

So the partition's memory clock nets are over the limit too, at the
gate's output; run 022 had them within it. The sign-off command's
electrical check lists the top's worst gate output at 103.3 ps against
the 120 ps data limit (``max_slew.rpt`` of ``func`` at SS): it holds the
SDC's 60 ps clock-path limit at the registers' clock pins and judges
these nets as data.

2 Cause
=======

Each gate, an ``ICGx4``, drives one memory clock pin of 25 fF through a
wire of 0.15 to 0.28 fF. Its input sees 49 to 59 ps from the tree. The
gate is sized as a leaf buffer, but its output stage is weaker than the
``BUFx12f`` leaf buffer that drove each memory in release 1.1. With the
gate swapped in the same session on run 023's top (transition at the
memory pin, 20-80%; SS; no derates):

=========================  ========  ================================
Gate                       Pin       Memory clock arrival against x4
=========================  ========  ================================
``ICGx4``, RVT (as built)  77.6 ps   0
``ICGx5``, RVT             64.8 ps   4 ps earlier
``ICGx4``, LVT             63.5 ps   19 ps earlier
``ICGx5``, LVT             53.3 ps   22 ps earlier
``ICGx4``, SLVT            55.4 ps   30 ps earlier
``ICGx5``, SLVT            46.6 ps   32 ps earlier
``ICGx8DC``, RVT           41.8 ps   22 ps earlier
``ICGx8DC``, SLVT          30.6 ps   45 ps earlier
=========================  ========  ================================

In the cells' thresholds a third more, so only the two ``ICGx8DC``
gates come under 60 ps at the output, one of them with 4 ps to spare.
The fix keeps the gate as it was and puts the memory's own leaf buffer
of release 1.1 (``CLOCK_MEMORY_BUFFER``: ``BUFx12f``, SLVT in the
partition, RVT at the top) between the gate and the memory's clock pin,
beside the pin; the gate stands to its left and drives only the
buffer's input. The buffer runs only on the cycles on which the gate is
open, and the memory's clock arrives one buffer later than with the gate
alone.

3 Changes
=========

- ``flow/cts.tcl`` (1dbcbd5): the tree stage creates ``clkbuf_memory_N``
  for every memory, gated or not, beside the memory's clock pin; a
  memory with a gate has the gate on the chosen leaf's parent net and the
  buffer on the gate's output.
- ``scripts/clock_report.tcl`` (dc38bbf): the clock report judges every
  pin of the ``clk`` and ``reg_clk`` nets at SS against the 60 ps clock
  limit: the tree's buffers, the clock gates, and the clock pins of
  registers, memories and partitions, each in its own library's
  thresholds, so that a memory's clock net is judged at its driver too.
  It lists each memory clock pin with its driver in ``clock_report.rpt``.
  The sign-off command judges the registers' clock pins at TT; this
  check adds SS and every other pin on the clock nets. It failed on
  release 1.2's layouts (run 020: 101.3 ps at a top gate's output, 42,213
  pins, 40 of them memory clock pins) and on run 023's (101.4 ps), and
  passed on release 1.1's (run 017: 54.1 ps, at the input of a top memory
  buffer; memory clock nets at most 30.3 ps at the pin, 40.2 ps at the
  buffer).
- ``scripts/fold_memory_gates.py`` (dc38bbf): the folding for the
  equivalence against release 1.1 follows the gate's output through
  clock buffers that each drive only the next, and folds them with the
  gate. It failed on a copy of the new top netlist with an inverter in
  place of a buffer and on one with a second load on a buffer's output.

4 First layouts
===============

``make flow`` in the working tree, with the content of dc38bbf, and the
sign-off command with ``--only slack,electrical`` on each level:

=================================  ===========  ===========
Figure                             lrp_part     lrp_top
=================================  ===========  ===========
Setup slack, ``func``, SS          +21.4 ps     +6.7 ps
Hold slack, ``func``, FF           +16.7 ps     +15.7 ps
Electrical items                   13 of 13     13 of 13
Memory clock pin, SS (own)         21.6 ps      30.1 ps
Memory clock driver, SS (own)      28.7 ps      39.9 ps
=================================  ===========  ===========

The own clock report, flat over both levels, gave at most 47.6 ps of
transition at SS on any of the 42,305 pins of the ``clk`` nets (at a
register's clock pin in ``u_part2``), 74.0 ps of skew across the levels
and 39.3 ps of port spread.

The top's setup at SS binds on ``ev_data[148]`` into the landing
register, a port path whose budget counts from the registers' mean clock
arrival, as in runs 020 and 023 (+11.9 and +10.0 ps). The clock-trunk
layer report passed at both levels (113 and 86 trunk nets, the gates'
output nets among them, none outside pin access), and ``make
equiv-base`` found both routed netlists EQUIVALENT to release 1.1's RTL.

5 make signoff
==============

``make signoff`` ran in a clean clone of dc38bbf with an empty build
folder. It took 1 h 58 min 3 s (other jobs of ours shared the machine at
times: the clock report on the layouts of runs 017 and 020, and the
power tables) and ended with exit status 0. The layouts equal those of section 4: both levels' routed
DEFs are identical files.

==========  ========================================  ==========================
Level       Sign-off verdict                          Own checks
==========  ========================================  ==========================
lrp_part    SIGNOFF PASS, 28 checks                   all pass
lrp_top     SIGNOFF PASS, 29 checks                   all pass
==========  ========================================  ==========================

The sign-off command's figures, with run 020 (the first hand-off of
release 1.2) and run 017 (release 1.1):

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             Part 017    Part 020    Part 024    Top 017     Top 020     Top 024
=================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup slack, ``func``, SS          +8.7 ps     +18.6 ps    +21.4 ps    +3.3 ps     +11.9 ps    +6.7 ps
Hold slack, ``func``, SS           +48.4 ps    +45.1 ps    +47.0 ps    +21.8 ps    +31.3 ps    +35.1 ps
Setup slack, ``func``, TT          +161.9 ps   +166.5 ps   +168.0 ps   +120.0 ps   +124.2 ps   +122.8 ps
Hold slack, ``func``, TT           +31.5 ps    +30.9 ps    +31.1 ps    +26.1 ps    +28.6 ps    +26.8 ps
Setup slack, ``func``, FF          +223.1 ps   +230.0 ps   +229.3 ps   +161.4 ps   +160.7 ps   +164.6 ps
Hold slack, ``func``, FF           +16.9 ps    +17.0 ps    +16.7 ps    +13.7 ps    +15.0 ps    +15.7 ps
Setup slack, ``shift``, SS         +4,640 ps   +4,696 ps   +4,690 ps   +418 ps     +421 ps     +434 ps
Clock skew                         36.3 ps     42.2 ps     42.4 ps     27.9 ps     43.4 ps     35.1 ps
Port registers about the mean      18.5 ps     20.2 ps     20.5 ps     12.9 ps     19.2 ps     11.5 ps
Clock slew at registers, TT        40.8 ps     39.5 ps     39.5 ps     28.7 ps     27.8 ps     29.5 ps
Power at the workload, TT          52.89 mW    36.84 mW    36.89 mW    253.34 mW   169.68 mW   169.87 mW
Drop, VDD and VSS                  0.76, 0.75  0.50, 0.53  0.50, 0.60  0.66, 0.64  0.58, 0.54  0.53, 0.66
Cells after synthesis              26,267      26,165      26,165      18,050      18,026      18,010
Cells placed (sign-off)            39,429      38,588      38,560      29,986      30,992      30,274
Cell area (sign-off)               6,042 um2   5,974 um2   5,984 um2   4,569 um2   4,687 um2   4,603 um2
=================================  ==========  ==========  ==========  ==========  ==========  ==========

Shift hold equals ``func`` hold at every corner at both levels. The
partition's shift setup at TT and FF is +4,789.2 and +4,836.3 ps, the
top's +589.1 and +663.9 ps. Mutants (29 of 30 and 20 of 20; 29 of 30
and 19 of 20, survivors partition draw 0 and top draws 4 and 101, all
known) and coverage (100% and 99.2%; 99.6% and 99.3%) are those of run
020, as the RTL and the bench are.

Power by group, from ``make power-report`` on the clone's build (mW):

======================  ========  ========  ========  ========
Group                   Part 020  Part 024  Top 020   Top 024
======================  ========  ========  ========  ========
Clock tree              2.598     2.616     3.653     3.724
Registers               5.054     5.065     6.367     6.333
Combinational           1.172     1.193     1.278     1.240
Memories, Liberty       8.012     8.012     4.632     4.632
Memories, fixed figure  20.000    20.000    6.400     6.400
Partitions, own runs                        147.346   147.543
All                     36.836    36.886    169.677   169.872
======================  ========  ========  ========  ========

The sixteen memory buffers cost 0.02 mW a partition and 0.07 mW at the
top: each runs only when its gate is open. The block draws 169.9 mW,
32.9% below release 1.1.

Losses against run 020, with their causes:

- Top setup at SS, -5.2 ps (+11.9 to +6.7): the binding path is the
  ``ev_data[148]`` input into ``u_ev_land.land_data[148]``, a port path
  whose budget counts from the mean clock arrival at the top's
  registers. The top was placed and its tree built anew on the
  partition's new views; the mean arrival moved (407.6 ps at SS against
  419.2) and the path was placed anew. It was +10.0 ps in run 023.
- Partition VSS drop, 0.53% to 0.60% (limit 0.8%), and top VSS drop,
  0.54% to 0.66% (limit 1.2%): the worst VSS point moved in the
  partition from ``load_slew588`` (3.67 mV) to the tree buffer
  ``clkbuf_0__08646_`` (4.21 mV), and at the top from
  ``clkbuf_leaf_13_clk`` (3.75 mV) to ``clkbuf_9_7__f_clk`` (4.61 mV),
  while the power moved by 0.05 and 0.2 mW. The placement around those
  buffers changed with the new tree stage; the cause was not traced
  further. The VDD drop stayed at 0.50% in the partition and fell from
  0.58% to 0.53% at the top.
- Partition hold at FF, -0.3 ps (+17.0 to +16.7), and top hold at TT,
  -1.8 ps: paths placed anew, all within the limits.

Own checks, same run:

==============================================  ============================================
Check                                           Result
==============================================  ============================================
Flat timing, ``func``                           setup +26.5 ps at SS; hold +19.4 ps at SS,
                                                +15.9 ps at FF
Flat timing, ``shift``                          setup +473.2 ps; hold +14.9 ps at SS,
                                                +15.9 ps at FF
Partition skew, flat                            46.9 ps (80)
Insertion inside a partition, flat              229.4 to 229.7 ps (300)
Insertion from ``clk`` to the partition pins    193.1 to 217.4 ps (250)
Skew across the levels                          74.0 ps (100)
Insertion to every register                     449.8 ps (595)
Port spread, ``clk`` / ``reg_clk``              39.3 ps (47) / 1.5 ps (500)
Clock transition at SS, ``clk`` / ``reg_clk``   47.6 ps (60), 42,305 pins / 32.9 ps, 85 pins
Clock-trunk layers                              PASS at both levels: 113 and 86 trunk nets,
                                                none outside pin access
SLVT share                                      3.4% / 6.5% (28%)
Partition placed utilization, aspect            51.98% (52 +- 1%), 1.301
Channels                                        11.898 um (12 um)
Four-state run                                  PASS
Scan shift                                      PASS, all 137 chains
==============================================  ============================================

``make equiv-base`` on these layouts found both routed netlists
EQUIVALENT to release 1.1's RTL (the partition at 8 boxes, the top at 12),
each memory, its gate and its leaf buffer folded into one box. It ran on
the working tree's build folder, whose DEFs equal the clone's.
