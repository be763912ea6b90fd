..
   ===========================================================================
   028-make-signoff-grades.rst
   make signoff at both speed grades on one layout a level
   ===========================================================================

==================================================================
Run 028: ``make signoff`` at both speed grades, one layout a level
==================================================================

``make signoff`` ran at commit 5d30e85 in a clean clone with an empty
build folder. It built both levels from the RTL to GDS and views once,
against the 1.125 GHz grade (flow of run 027 with the top's ECO margin of
10 ps), ran the sign-off command whole with ``--record`` on
``lrp_part``, ``lrp_part_1125``, ``lrp_top`` and ``lrp_top_1125`` in that
order, one at a time at eight threads, then the four-state run and every
own check at both grades. It took 3 h 26 min 50 s and ended with exit
status 0; the largest process held 9.9 GB.

1 Verdicts
==========

The table gives each configuration's verdict. Each pair of runs read the
same layout files, and the top's ``levels`` check read the partition's
run of its own grade.

=============  =====  ========================================  ===========
Config         Grade  Verdict                                   Time
=============  =====  ========================================  ===========
lrp_part       941    SIGNOFF PASS, 28 checks                   26 min
lrp_part_1125  888    SIGNOFF PASS, 28 checks                   24 min
lrp_top        941    SIGNOFF PASS, 29 checks                   61 min
lrp_top_1125   888    SIGNOFF PASS, 29 checks                   57 min
=============  =====  ========================================  ===========

2 Slack by mode and corner
==========================

Worst slack in ps of each mode and corner. Run 024's figures (release
1.2's layouts, 941 ps) follow in brackets for the 1.0625 GHz grade, and
run 026's reading of the same layouts at 888 ps for the 1.125 GHz grade.
No endpoint fails in any mode or corner.

=============  =====  ======  =======================  ====================
Config         Mode   Corner  Setup                    Hold
=============  =====  ======  =======================  ====================
lrp_part       func   SS      +61.0 (+21.4)            +42.8 (+47.0)
lrp_part       func   TT      +194.9 (+168.0)          +30.6 (+31.1)
lrp_part       func   FF      +247.6 (+229.3)          +10.3 (+16.7)
lrp_part       shift  SS      +4,689.8 (+4,696.9)      +42.8 (+47.0)
lrp_part       shift  TT      +4,791.5                 +30.6
lrp_part       shift  FF      +4,834.5                 +10.3
lrp_part_1125  func   SS      +8.0 (-31.6)             +42.8 (+47.0)
lrp_part_1125  func   TT      +141.9 (+115.0)          +30.6 (+31.1)
lrp_part_1125  func   FF      +194.6 (+176.3)          +10.3 (+16.7)
lrp_part_1125  shift  SS      +4,689.8 (+4,696.9)      +42.8 (+47.0)
lrp_part_1125  shift  TT      +4,791.5                 +30.6
lrp_part_1125  shift  FF      +4,834.5                 +10.3
lrp_top        func   SS      +25.6 (+6.7)             +20.6 (+35.1)
lrp_top        func   TT      +130.5 (+122.8)          +20.9 (+26.8)
lrp_top        func   FF      +169.6 (+164.6)          +5.8 (+15.7)
lrp_top        shift  SS      +409.6 (+433.7)          +20.6 (+35.1)
lrp_top        shift  TT      +575.1                   +20.9
lrp_top        shift  FF      +654.5                   +5.8
lrp_top_1125   func   SS      +6.6 (-17.2)             +20.6 (+35.1)
lrp_top_1125   func   TT      +111.5 (+103.8)          +20.9 (+26.8)
lrp_top_1125   func   FF      +150.6 (+145.6)          +5.8 (+15.7)
lrp_top_1125   shift  SS      +356.6 (+380.7)          +20.6 (+35.1)
lrp_top_1125   shift  TT      +522.1                   +20.9
lrp_top_1125   shift  FF      +601.5                   +5.8
=============  =====  ======  =======================  ====================

Setup at SS gained 39.6 ps in the partition and 18.9 ps at the top at
941 ps. Hold lost at every corner, most at FF: 6.4 ps in the partition
and 9.9 ps at the top. Before run 027 the flow repaired hold at FF with
the slow corner's derates, which asked some 13 ps more than sign-off
reads, and that surplus stood on every port path and raised hold at SS
and TT with it. The flow now repairs FF with its own derates to a margin
of 10 ps of its own estimate, and sign-off reads +10.3 ps in the
partition (an edge-row input) and +5.8 ps at the top (``ev_data[134]``
to its landing register), where the flow's estimate was +9.9 ps.

The top's worst path in ``shift`` at SS is the reset input ``rst_n`` to
its synchronizer's first stage, bounded by one ``clk`` period and
counted from the clock arrival of the reference register (473.1 ps).
The top's mean clock latency rose from 407.6 ps to 427.3 ps (sign-off's
``clocks`` check), which takes the 24.1 ps from this bound. It keeps
+409.6 ps at 941 ps.

3 Endpoints by class at 888 ps
==============================

Setup at SS in ``func`` of the 1.125 GHz configurations, by run 026's
classes, on release 1.2's layouts (run 026) and on this run's. The
endpoints were sorted by their end and start names. No endpoint fails in
this run.

====================================  =====  =========================  ==========
Class                                 Level  Run 026: ends, WNS (ps)    Run 028
====================================  =====  =========================  ==========
Edge-row buses (inputs)               part   48, -31.6                  +8.0
Partition admission compare           part   5, -25.3                   +42.0
Partition sums and peak compares      part   0, +38.1                   +37.4
Row SRAM reads                        part   0, +538.6                  +527.5
Predictor (``kp``)                    top    3, -17.2                   +53.6
Scorer, other paths                   top    1, -14.8                   +49.9
Event-bus landing and ``ev_ready``     top   87, -12.3                  +6.6
DMA in and out                        top    5, -11.6                   +11.6
Partition pins to top registers       top    1, -9.3                    +50.1
Points                                top    1, -8.4                    +19.2
Collect, part select                  top    1, -1.2                    +27.5
Scorer accumulator and clear          top    0, +54.4                   +87.0
Ring SRAM reads                       top    0, +212.8                  +228.5
Hold at FF, partition                 part   0, +16.7                   +10.3
Hold at FF, top                       top    0, +15.7                   +5.8
====================================  =====  =========================  ==========

The partition's worst path is still an edge-row input, ``edge_w_in[2]``
to ``rows_q[0][2]`` at +8.0 ps: the input delay of 520 ps from the
reference register, seven hold buffers (six ``BUFx2`` and one
``BUFx4``, 216 ps, against six ``BUFx4`` and 261 ps of hold buffers in
run 026) and the port buffer (44 ps). The hold at FF on the same inputs
reads +10.3 ps (``edge_w_in[20]``), the flow's margin. The admission
compare, which failed by 25.3 ps on release 1.2's layout, was repaired at
888 ps in every stage and reads +42.0 ps.

At the top, the worst path at 888 ps is an event-bus input,
``ev_data[42]`` to ``u_ev_land.land_data[42]`` at +6.6 ps: the input
delay of 578 ps from the reference register (clocked at 473.1 ps), four
hold buffers (``BUFx2`` and ``BUFx4``, 138 ps, against six and 195 ps in
run 026) and the port buffer (19 ps), captured at 373.0 ps. The
predictor and the scorer, which failed by 17.2 ps and 14.8 ps, were
repaired at 888 ps in every stage and read about +50 ps. The
minimum-period item on the partition pins, which failed in run 026
(-31.8 ps), passes at +29.1 ps, as the partition's own worst path now fits 888 ps.
Hold at FF is +5.8 ps on ``ev_data[134]``.

4 Other figures
===============

Figures of the sign-off command's whole runs, and of the own checks at
the end of ``make signoff``. Run 024's figure follows in brackets.

The layout figures are the same in both configurations of a level,
since both read the same files.

=================================  ===========================  ========================
Figure                             ``lrp_part``                 ``lrp_top``
=================================  ===========================  ========================
Cells after synthesis              26,272 (26,165)              18,003 (18,010)
Cells placed                       38,417                       29,091
Standard-cell area                 5,948.9 um2 (5,984)          4,511.4 um2 (4,603)
Utilization, routed                57.53% (57.71%)              78.71%
Utilization, placed (own)          52.04% (51.98%)
SLVT share (own)                   3.7% (3.4%)                  7.8% (6.5%)
Clock skew                         42.3 ps (42.4)               38.3 ps (35.1)
Mean clock latency at SS           200.3 ps                     427.3 ps (407.6)
Port registers about the mean      22.3 ps (20.5)               21.2 ps (11.5)
Clock slew at registers, TT        39.3 ps (39.5)               27.3 ps (29.5)
Data slew, worst                   77.1 ps (84.9)               92.0 ps (90.4)
Power at 941 ps, TT                36.59 mW (36.89)             168.62 mW (169.87)
Power at 888 ps, TT                38.70 mW                     178.35 mW
Drop at 941 ps, VDD and VSS        0.64%, 0.68% (0.50, 0.60)    0.58%, 0.57% (0.53, 0.66)
Drop at 888 ps, VDD and VSS        0.68%, 0.72%                 0.61%, 0.60%
Event period at the workload       1,086 cycles                 1,086 cycles
Coverage, lines and branches       100%, 99.2%                  99.6%, 99.3%
Mutants caught, all and control    29 of 30, 20 of 20           29 of 30, 19 of 20
DRC (kit deck), router             0, 0                         0, 0
=================================  ===========================  ========================

Power by group at TT on the workload (``make power-report``), in mW.
The memories' fixed figures follow the grade's limits (2.5 mW and
0.8 mW a memory at 941 ps, scaled with the clock at 888 ps).

======================  ==========  ==========  ==========  ==========  ==========  ==========
Group                   Part 024    Part 941    Part 888    Top 024     Top 941     Top 888
======================  ==========  ==========  ==========  ==========  ==========  ==========
Clock tree              2.616       2.332       2.470       3.724       3.688       3.908
Registers               5.065       5.029       5.327       6.333       6.338       6.716
Combinational           1.193       1.216       1.287       1.240       1.200       1.267
Memories, Liberty       8.012       8.011       8.420       4.632       4.632       4.843
Memories, fixed figure  20.000      20.000      21.200      6.400       6.400       6.800
Partitions, own runs                                        147.543     146.357     154.813
All                     36.886      36.589      38.703      169.872     168.615     178.347
======================  ==========  ==========  ==========  ==========  ==========  ==========

At 941 ps the block draws 0.7% less than in run 024, mostly in the
partition's clock tree. At 888 ps every group draws 5.8% to 6.0% more than at
941 ps, as the workload runs at the faster clock, and the block 178.3 mW.
The partition's worst drop moved to a hold buffer at (76.7, 36.5) um on
VDD and the clock tree's root buffer on VSS, and rose by 0.14% and
0.08% at 941 ps with almost the same power. Its cause was not analysed;
it stays within 0.8% at both grades.

Own checks at the end of the run (``make checks``) passed at both grades:

==================================  ======================  ======================
Check                               941 ps                  888 ps
==================================  ======================  ======================
Flat timing, ``func``, setup at SS  +52.8 ps (+26.5)        +33.8 ps
Flat timing, ``func``, hold at FF   +13.1 ps (+15.9)        +13.1 ps
Flat timing, ``func``, hold at SS   +4.6 ps (+19.4)         +4.6 ps
Flat timing, ``shift``, setup, SS   +454.5 ps (+473)        +401.5 ps
Flat timing, ``shift``, hold, SS    +1.4 ps                 +1.4 ps
Flat timing, ``shift``, hold, FF    +10.5 ps (+14.9)        +10.5 ps
Skew in a partition                 48.7 ps (46.9)          48.7 ps
Skew across the levels              72.0 ps (74.0)          72.0 ps
Insertion to every register         470.0 ps (449.8)        470.0 ps
Insertion inside a partition        235.4 ps (229.7)        235.4 ps
Insertion from ``clk`` to a pin     211.4 to 225.5 ps       211.4 to 225.5 ps
                                    (193.1 to 217.4)
Port window, each partition         25.1 ps (47 allowed)    25.1 ps (44 allowed)
Port window, top                    23.7 ps (47 allowed)    23.7 ps (44 allowed)
Port spread, flat (not judged)      36.1 ps (39.3)          36.1 ps
Clock transition at SS, any pin     58.3 ps (47.6)          58.3 ps
==================================  ======================  ======================

The clock-trunk layer report is clean at both levels (no shape below the
trunk layers outside pin access), the partition is placed at 52.04% with
an aspect of 1.301, and the widest channel is 11.898 um.
The scan-shift run flushed all 28 chains of the partition and all 137
of the top, and the four-state run passed.

Three figures lost margin against run 024 and stand as weaknesses:

* The top's hold at FF is +5.8 ps on the event-bus inputs, where the
  flow's estimate was +9.9 ps (section 2).
* Flat hold at SS is +4.6 ps in ``func`` and +1.4 ps in ``shift``, on
  ``ev_data[72]`` into its landing register, where the top's own
  sign-off reads +20.6 ps at SS. The difference between the two readings
  was not traced.
* The clock transition at SS peaks at 58.3 ps, 1.7 ps under the limit,
  at the clock input of a memory clock gate in the partition. The gates
  of rows 4 to 7 hang on one net of the tree's third level
  (``clknet_3_9__f_clk``, five leaf buffers and four gates); in run 024
  the worst pin read 47.6 ps. The partition's own sign-off reads 55.9 ps
  at TT on the same pin, against the 120 ps data limit that it applies
  there.

Other figures moved within their limits, with causes not analysed: the
top's port registers spread 21.2 ps about their mean in sign-off (11.5
ps in run 024, 44.4 ps allowed at 888 ps), its clock skew rose to 38.3 ps
(35.1 ps), and the partition's drop rose as given above.

6 Own clock report on a bad input
=================================

The own clock report judges each level's port registers about that
level's own mean (47 ps at 941 ps, 44 ps at 888 ps). On release 1.2's
layouts it read 14.0 ps at the top and 23.0 ps in the partitions, and the
flat figure 39.3 ps. A copy of the top's netlist with one landing
register moved to its leaf buffer's input, about 40 ps early, failed the
top's window at 54.1 ps at both grades, while the flat figure stayed at
39.3 ps (commit 1f4c9f0). The check is ``make check-clocks``.

5 Bench at the two grades
=========================

The bench's clock constants are chosen by ``+period_ns`` (commit 7987953).
This is the whole change to ``tb/lrp_tb.sv``; every other line is as in
release 1.2:

.. code-block:: diff

   -  // and the runs took half as long again. +period_ns must match.
   -  localparam real CLK_PERIOD_NS = 0.941;
   -  localparam real CLK_HIGH_NS   = 0.470;
   -  localparam real CLK_LOW_NS    = CLK_PERIOD_NS - CLK_HIGH_NS;
   -
   -  real period_ns = CLK_PERIOD_NS;
   +  // and the runs took half as long again. So +period_ns picks one speed
   +  // grade's loop at time 0, and any other period fails the run.
   +  localparam real CLK_PERIOD_1062_NS = 0.941;
   +  localparam real CLK_HIGH_1062_NS   = 0.470;
   +  localparam real CLK_LOW_1062_NS    = CLK_PERIOD_1062_NS - CLK_HIGH_1062_NS;
   +  localparam real CLK_PERIOD_1125_NS = 0.888;
   +  localparam real CLK_HIGH_1125_NS   = 0.444;
   +  localparam real CLK_LOW_1125_NS    = CLK_PERIOD_1125_NS - CLK_HIGH_1125_NS;
   +
   +  real period_ns = CLK_PERIOD_1062_NS;
   +
   +  function automatic bit period_is(input real requested_ns, input real grade_ns);
   +    return requested_ns >= grade_ns - 0.0005 && requested_ns <= grade_ns + 0.0005;
   +  endfunction

and, further on, the clock loop and the period check:

.. code-block:: diff

      initial begin : core_clock
   -    forever begin
   -      #(CLK_LOW_NS) clk = 1'b1;
   -      #(CLK_HIGH_NS) clk = 1'b0;
   +    real requested_ns;
   +    requested_ns = CLK_PERIOD_1062_NS;
   +    void'($value$plusargs("period_ns=%f", requested_ns));
   +    if (period_is(requested_ns, CLK_PERIOD_1125_NS)) begin
   +      forever begin
   +        #(CLK_LOW_1125_NS) clk = 1'b1;
   +        #(CLK_HIGH_1125_NS) clk = 1'b0;
   +      end
   +    end else begin
   +      forever begin
   +        #(CLK_LOW_1062_NS) clk = 1'b1;
   +        #(CLK_HIGH_1062_NS) clk = 1'b0;
   +      end
        end
      end

   -    if (period_ns < CLK_PERIOD_NS - 0.0005 || period_ns > CLK_PERIOD_NS + 0.0005) begin
   -      fail($sformatf("+period_ns=%0.4f, but the bench's clk period is fixed at %0.3f ns",
   -                     period_ns, CLK_PERIOD_NS));
   +    if (!period_is(period_ns, CLK_PERIOD_1062_NS) && !period_is(period_ns, CLK_PERIOD_1125_NS)) begin
   +      fail($sformatf("+period_ns=%0.4f, but the bench's clk period is %0.3f or %0.3f ns",
   +                     period_ns, CLK_PERIOD_1062_NS, CLK_PERIOD_1125_NS));

Before the change (commit 32a26fe) and after it, the twelve bench runs of
``lrp_top`` at 941 ps (``--only bench``) gave identical logs but for the
simulator's wall times: 16 of 16 items, 1,086 cycles an event. In this
run the bench check passed 15 of 15 items in the partition and 16 of 16
at the top at both grades, each run at the configuration's period
(``clock/clk: ... the runs applied 0.888 ns`` at 1.125 GHz), with 1,086
cycles an event at both.
