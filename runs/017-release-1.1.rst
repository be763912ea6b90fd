..
   ===========================================================================
   017-release-1.1.rst
   Release 1.1: make signoff from a clean clone, release bars, hand-off
   ===========================================================================

==============================================================
Run 017: release 1.1, make signoff from a clean clone
==============================================================

This run rebuilt both levels with the trunk ECO stage of run 016 from a
clean clone of commit 272c9f1 with an empty build folder, ran the
sign-off command whole on each with ``--record``, then the own checks,
then the command whole on each with ``--release``, and ``make handoff``.

1 How it ran
============

``make flow`` in the clone built both levels to GDS and views in
7 min 49 s at four threads. ``make signoff`` then found every stage up to
date (the content stamps matched), ran the two whole sign-off runs and the
own checks, and ended with exit status 0.

=====================================  ==========  ===============
Step                                   Started     Time
=====================================  ==========  ===============
Synthesis to views, both levels        18:52       7 min 49 s
Whole sign-off, ``lrp_part``           19:00       22 min 49 s
Whole sign-off, ``lrp_top``            19:23       55 min 5 s
Four-state run and own checks          20:18       22 min 37 s
``make signoff`` in all                19:00       1 h 40 min 31 s
=====================================  ==========  ===============

The layouts of the clone equal those of the working build at the same
commit, DEF for DEF, so the flow with the new stage repeats exactly at
four threads.

2 Verdicts and figures
======================

.. code-block:: text

   SIGNOFF PASS lrp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lrp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold slack per mode and corner, in ps, against run 014
(release 1.0):

========  ======  ===================  ===================  ===================  ===================
Mode      Corner  Part setup (014)     Part hold (014)      Top setup (014)      Top hold (014)
========  ======  ===================  ===================  ===================  ===================
func      SS      +8.7 (+8.8)          +48.4 (+48.5)        +3.3 (+3.9)          +21.8 (+31.8)
func      TT      +161.9 (+161.9)      +31.5 (+31.5)        +120.0 (+119.8)      +26.1 (+25.2)
func      FF      +223.1 (+223.0)      +16.9 (+16.9)        +161.4 (+161.5)      +13.7 (+9.0)
shift     SS      +4,640.0 (+4,640.0)  +48.4 (+48.5)        +417.9 (+427.7)      +21.8 (+31.8)
shift     TT      +4,760.8 (+4,760.9)  +31.5 (+31.5)        +582.3 (+587.8)      +26.1 (+25.2)
shift     FF      +4,819.0 (+4,819.1)  +16.9 (+16.9)        +659.6 (+662.3)      +13.7 (+9.0)
========  ======  ===================  ===================  ===================  ===================

==============================  ========================  ========================
Figure                          ``lrp_part`` (014)        ``lrp_top`` (014)
==============================  ========================  ========================
Die, goal                       20,927 um2 (same), at     114,750 um2 (same), at
                                most 21,000               most 115,000
Standard-cell area              6,042 um2 (6,042)         4,569 um2 (4,543)
Routed utilization              58.0% (58.0%)             78.8% (78.7%)
Static IR drop, VDD / VSS       0.76% / 0.75% (same),     0.66% / 0.64% (0.65% /
                                limit 0.8%                0.65%), limit 1.2%
Power at the workload, TT       52.9 mW (52.9)            253.3 mW (253.3) with
                                                          the partitions
Clock skew, port spread         36.3 ps (36.0), 18.5 ps   27.9 ps (32.0), 12.9 ps
                                (18.5)                    (19.8)
Clock latency, SS               208.9 ps (208.9)          419.9 ps (412.6)
Clock slew, worst data slew     40.8 ps (40.8), 81.8 ps   28.7 ps (27.1), 89.4 ps
                                (81.8)                    (91.0)
Coverage, lines and branches    100%, 99.2% (same)        99.6%, 99.3% (same)
Mutants caught, all / control   29 of 30, 20 of 20        29 of 30, 19 of 20
                                (same)                    (same)
DRC (kit deck), router          0, 0 (45 of 221 windows)  0, 0 (240 of 1,197
                                                          windows)
Event period at the workload    1,086 cycles (same)       1,086 cycles (same)
==============================  ========================  ========================

The worst paths are of the kinds that run 014, section 3, describes:
setup at SS ``edge_w_in[2]`` into ``rows_q[0][2]`` in the partition and
``ev_data[161]`` into ``u_ev_land.land_data[161]`` at the top; hold at FF
``r4_bidx[8]`` into the scan input of ``r4_bidx[9]`` in the partition and
``ev_data[242]`` into ``u_ev_land.land_data[242]`` at the top; hold at SS
at the top ``ev_data[66]`` into ``u_ev_land.land_data[66]``. The
survivors are partition draw 0 and top draws 4 and 101, argued in runs
011 and 013.

3 Losses against run 014 and their cause
========================================

In the partition the trunk ECO rerouted the nets around four leaf buffers
and moved ``clkbuf_leaf_25_clk`` by one site (54 nm). Against run 014 the
setup slack at SS lost 0.1 ps, hold at SS 0.1 ps, shift setup at TT and
FF 0.1 ps, and the clock skew grew by 0.3 ps, from that move and those
routes; every other figure is the same.

The partition's timing views differ from run 014's by under 0.1 ps on
their arcs. The top is built on them, and from its placement repair on
it took other steps than in run 014 (38,578 cells in the final stage
against 38,084, a tree of 87 trunk nets against 98). Its layout is
therefore a new one, and it needed no trunk ECO. Against run 014 it lost
0.6 ps of setup at SS and 0.1 ps at FF, 10.0 ps of hold at SS (now an
event-bus input into its landing register), 2.7 to 9.8 ps of shift setup
(at SS the worst path now starts at ``rst_n``), 7.3 ps of mean clock latency at
SS and 1.6 ps of clock slew, and its VDD drop rose by 0.01 point. It gained
4.7 ps of hold at FF, 4.1 ps of skew and 6.9 ps of port spread. Every
figure stays within its limit.

4 Own checks
============

.. code-block:: text

   FLAT func ss setup: PASS, worst slack 19.0 ps          (014: 21.2)
   FLAT func ss hold: PASS, worst slack 18.6 ps           (014: 20.4)
   FLAT func ff hold: PASS, worst slack 14.5 ps           (014: 15.2)
   FLAT shift ss setup: PASS, worst slack 447.8 ps        (014: 460.0)
   FLAT shift ss hold: PASS, worst slack 13.3 ps
   FLAT shift ff hold: PASS, worst slack 14.5 ps          (014: 15.2)
   CLOCK u_part0 skew: PASS, 42.8 ps (at most 80 ps)      (014: 42.7)
   CLOCK u_part0 insertion from its pin: PASS, 243.0 ps (at most 300 ps)   (014: 242.8)
   CLOCK u_part0 insertion to its pin: PASS, 225.7 ps (at most 250 ps)
   CLOCK u_part1 insertion to its pin: PASS, 216.2 ps (at most 250 ps)
   CLOCK u_part2 insertion to its pin: PASS, 222.0 ps (at most 250 ps)
   CLOCK u_part3 insertion to its pin: PASS, 224.4 ps (at most 250 ps)
                                       (014: 203.3 to 210.7 over the four)
   CLOCK skew across the levels: PASS, 52.5 ps (at most 100 ps)           (014: 50.1)
   CLOCK insertion to every register: PASS, 468.7 ps (at most 595 ps)     (014: 453.5)
   CLOCK clk port spread: PASS, 23.1 ps (at most 47 ps), 818 registers    (014: 25.4)
   CLOCK LAYERS lrp_part: PASS, 106 trunk nets, shapes below M5: pin access 6322
     (M1 403, M2 1209, M3 1561, M4 1537, V1 403, V2 403, V3 403, V4 403), other 0 (none)
   CLOCK LAYERS lrp_top: PASS, 87 trunk nets, shapes below M6: pin access 8231
     (M1 397, M2 1191, M3 1344, M4 1566, M5 1748, V1 397, V2 397, V3 397, V4 397,
     V5 397), other 0 (none)
   SLVT lrp_part: PASS, 1022 of 39429 cells, 2.6% (at most 28%)
   SLVT lrp_top: PASS, 2465 of 29986 cells, 8.2% (at most 28%)  (014: 6.3%)
   GEOMETRY lrp_part utilization: PASS, placed 51.98%, target 52 +- 1%; routed 57.99%
   GEOMETRY lrp_part aspect: PASS, height / width 1.301
   GEOMETRY lrp_top channels: PASS, widest 11.898 um (at most 12 um)
   SCAN-SHIFT: PASS, lrp_part 28 chains
   SCAN-SHIFT: PASS, lrp_top 137 chains
   bench-4state: PASS
   CHECKS: PASS

The losses in flat timing and in the insertion to the partitions' pins
and to every register come from the top's new layout (section 3). The
top's SLVT share rose from 6.3% to 8.2%, as its repair took other steps.
The clock-trunk layer report is clean at both levels, so its two rows
were dropped from ``signoff/pending`` (commit 272c9f1).

5 Release bars and hand-off
===========================

In the same clone, after ``make signoff``, the sign-off command ran whole
on each level once more with ``--release``, which applies the release
bars and compares the figures with those that this run recorded.

.. code-block:: text

   SIGNOFF PASS lrp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lrp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 26 min 54 s at eight threads, partly beside the
own checks, and the top's 59 min 17 s beside a CI run. Both ``record``
checks found every figure equal to this run's (16 items in the
partition, 17 at the top).

The first ``make handoff`` in the clone failed: the hand-off script wants
the clock-layer log newer than the report, and the check prints its
verdicts before it closes the report, so the log was 40 ms older. The
rule now stamps the log once the check has ended (commit 126a60d); the
script's test is unchanged. After that fix, pulled into the clone with
documents only, ``make handoff`` passed with 22 files of 221 MB and a
manifest, from commit 24ff3c9: each level's GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, the SDC of each mode and the whole sign-off report
(31 and 35 inputs matching the commit's files), with the timing set-up
script and the clock-layer report (``lrp_part PASS, lrp_top PASS``).

6 Not run
=========

The DRC deck ran on the windows the command draws, not on the whole die.
The top's ``rtl`` check compared with ``scan_en`` at 0, and four of its
20,403 compare points rest on 20,000 random cycles, as the command notes.
