..
   ===========================================================================
   014-make-signoff.rst
   make signoff from a clean clone, both levels
   ===========================================================================

=========================================================
Run 014: make signoff from a clean clone, both levels
=========================================================

This run rebuilt both levels from a clean clone with an empty build folder
and ran the sign-off command whole on each with ``--record``, then the own
checks, all through ``make signoff``. It carries the R14 change of run 013,
the trunk-access changes of run 012 and the clock pins on the trunk
layers.

1 How it ran
============

The first ``make signoff`` started from an empty build folder at commit
b3ab828 and built both levels to GDS and views in 9 min 43 s (synthesis of
both levels included, four threads). Its partition run failed the design
check: the bench then bound a hand-over checker into ``lrp_part``, which
the command counts as reaching inside the design (``bench/inside``). The
run was stopped, the checker was taken out, and two bench cases were
extended to catch top mutants 3 and 9 (run 013). ``make signoff`` then ran
again in the same clone at commit e19a068, on the same build folder. No
flow input changed between the two commits, so the content stamps left
every stage in place, and the whole runs read the layouts built from
b3ab828.

=====================================  ==========  ==========
Step                                   Started     Time
=====================================  ==========  ==========
Synthesis to views, both levels        11:38       9 min 43 s
Whole sign-off, ``lrp_part``           12:04       27 min 11 s
Whole sign-off, ``lrp_top``            12:31       57 min 4 s
Four-state run and own checks          13:28       21 min 35 s
=====================================  ==========  ==========

The second ``make signoff`` took 1 h 45 min 50 s, and with the first
call's flows the whole rebuild and sign-off of both levels took 1 h
55 min 33 s. It ended with exit status 2, because the clock-layer check
failed (section 4).

2 Verdicts
==========

The command's last lines were these.

.. code-block:: text

   SIGNOFF PASS lrp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lrp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table gives setup and hold slack per mode and corner, in ps, from the
two reports.

========  ======  ==========  ==========  ==========  ==========
Mode      Corner  Part setup  Part hold   Top setup   Top hold
========  ======  ==========  ==========  ==========  ==========
func      SS      +8.8        +48.5       +3.9        +31.8
func      TT      +161.9      +31.5       +119.8      +25.2
func      FF      +223.0      +16.9       +161.5      +9.0
shift     SS      +4,640.0    +48.5       +427.7      +31.8
shift     TT      +4,760.9    +31.5       +587.8      +25.2
shift     FF      +4,819.1    +16.9       +662.3      +9.0
========  ======  ==========  ==========  ==========  ==========

The other figures of the reports are below.

==============================  ======================  ======================
Figure                          ``lrp_part``            ``lrp_top``
==============================  ======================  ======================
Die, goal                       20,927 um2, at most     114,750 um2, at most
                                21,000                  115,000
Cells after synthesis           26,267                  18,050
Standard-cell area              6,042 um2               4,543 um2
Routed utilization              58.0%                   78.7%
Static IR drop, VDD / VSS       0.76% / 0.75% (0.8)     0.65% / 0.65% (1.2)
Power at the workload, TT       52.9 mW                 253.3 mW with the
                                                        partitions
Clock skew, port spread         36.0 ps, 18.5 ps        32.0 ps, 19.8 ps
Clock latency, SS               208.9 ps                412.6 ps
Clock slew, worst data slew     40.8 ps, 81.8 ps        27.1 ps, 91.0 ps
Coverage, lines and branches    100%, 99.2%             99.6%, 99.3%
Mutants caught, all / control   29 of 30, 20 of 20      29 of 30, 19 of 20
DRC (kit deck), router          0, 0 (45 of 221         0, 0 (240 of 1,197
                                windows)                windows)
Event period at the workload    1,086 cycles            1,086 cycles
==============================  ======================  ======================

The survivors are partition draw 0 and top draws 4 and 101 (101 is draw 99
of run 011), argued in runs 011 and 013. Top draws 3 and 9, which survived
the first CI run of this change, are caught by the extended cases.

3 Worst paths
=============

The worst setup path at SS in each level enters at an input port, with
the port's maximum delay counted from the latest port register's clock,
and ends at a register whose clock arrives earlier than that.

.. code-block:: text

   lrp_part  edge_w_in[2] -> rows_q[0][2]
     clock at the port registers 232.4 ps, input delay 520 ps, 7 hold buffers
     290 ps, capture clock 178.3 ps, slack +8.8 ps
   lrp_top   ev_data[86] -> u_ev_land.land_data[86]
     clock at the port registers 454.3 ps, input delay 612 ps, 5 hold buffers
     160 ps, capture clock 369.0 ps, slack +3.9 ps

The worst hold paths at FF are the same kind of path: ``ev_data[157]`` into
``u_ev_land.land_data[157]`` at the top (+9.0 ps, with four hold buffers),
and the scan input of ``r4_bidx[9]`` from ``r4_bidx[8]`` in the partition
(+16.9 ps), a shift path that the functional mode also times. Setup margin is thus limited by the port budgets. An input has
a maximum delay of 65% (event bus) or 55% (edge rows) of the period and a
minimum of 0, so hold at FF needs buffers on the same path that cost 160
to 290 ps at SS. The capture registers of these ports are clocked 54 to
85 ps ahead of the port registers' latency, which the tree's skew bound
allows. Moving them later would cost hold at FF by as much.

4 Own checks
============

The own checks ran on the same layouts. Every one passed but the
clock-trunk layer report, whose rows stand in ``signoff/pending``.

.. code-block:: text

   FLAT func ss setup: PASS, worst slack 21.2 ps
   FLAT func ss hold: PASS, worst slack 20.4 ps
   FLAT func ff hold: PASS, worst slack 15.2 ps
   FLAT shift ss setup: PASS, worst slack 460.0 ps
   FLAT shift ff hold: PASS, worst slack 15.2 ps
   CLOCK u_part0 skew: PASS, 42.7 ps (at most 80 ps), 8089 registers
   CLOCK u_part0 insertion from its pin: PASS, 242.8 ps (at most 300 ps)
   CLOCK u_part3 insertion to its pin: PASS, 210.7 ps (at most 250 ps)
   CLOCK skew across the levels: PASS, 50.1 ps (at most 100 ps), 38551 registers
   CLOCK insertion to every register: PASS, 453.5 ps (at most 595 ps)
   CLOCK clk port spread: PASS, 25.4 ps (at most 47 ps), 818 registers
   CLOCK LAYERS lrp_part: FAIL, 106 trunk nets, shapes below M5: pin access 6288,
     other 32 (M3 8, M4 16, V3 4, V4 4), longest other 0.213 um
   CLOCK LAYERS lrp_top: FAIL, 98 trunk nets, shapes below M6: pin access 8640,
     other 13 (M3 2, M4 4, M5 4, V3 1, V4 1, V5 1), longest other 0.183 um
   SLVT lrp_part: PASS, 1022 of 39429 cells, 2.6% (at most 28%)
   SLVT lrp_top: PASS, 1848 of 29492 cells, 6.3% (at most 28%)
   GEOMETRY lrp_part utilization: PASS, placed 51.98%, target 52 +- 1%; routed 57.99%
   GEOMETRY lrp_part aspect: PASS, height / width 1.301
   GEOMETRY lrp_top channels: PASS, widest 11.898 um (at most 12 um)
   SCAN-SHIFT: PASS, lrp_part 28 chains
   SCAN-SHIFT: PASS, lrp_top 137 chains
   bench-4state: PASS

The clock-layer report's pin-access shapes, by layer, were M1 403, M2
1,209, M3 1,549, M4 1,523 and V1 to V4 403, 403, 399 and 399 in the
partition, and M1 417, M2 1,251, M3 1,402, M4 1,643, M5 1,845 and V1 to
V5 417, 417, 416, 416 and 416 at the top.

After this run ``make handoff`` in the same clone passed: 22 files of
221 MB and a manifest, from commit e19a068.

5 Not run
=========

``signoff run --release`` was not run on either level. The DRC deck ran
on the windows the command draws, not on the whole die. The top's ``rtl``
check compared with ``scan_en`` at 0, and four of its 20,403 compare
points rest on 20,000 random cycles, as the command notes.
