..
   ===========================================================================
   026-grade-1125-baseline.rst
   Release 1.2's layouts timed at 888 ps
   ===========================================================================

==============================================
Run 026: release 1.2's layouts timed at 888 ps
==============================================

Release 1.3 adds the 1.125 GHz grade (888 ps at SS). Before any change to
the flow, the layouts of release 1.2 (run 024, commit dc38bbf) were timed
with the constraints and configurations by grade of commit 32a26fe, in a
clone whose build folder held run 024's build. Four runs of the sign-off
command with ``--only timing``, each with its own output folder, and the
project's flat timing with ``LRP_GRADE=1125`` were run. Nothing was laid
out.

1 Constraints of the 1.0625 GHz grade
=====================================

The constraints as the sign-off command read them (``effective.sdc`` of
``func`` and ``shift`` at SS) were compared with those of run 024.

=========  =======  =====================================================
Level      Mode     Against run 024
=========  =======  =====================================================
lrp_part   func     identical, 1,169 lines
lrp_part   shift    identical, 1,169 lines
lrp_top    func     the same 2,876 lines; two derate lines of
                    ``fakeram_256x64`` are written in another order
lrp_top    shift    as ``func``
=========  =======  =====================================================

The slack of ``lrp_part`` and ``lrp_top`` in every mode and corner equals
run 024's to 0.1 ps (table below).

2 Slack at both grades
======================

The table gives the worst slack in ps, the total negative slack in ps and
the failing endpoints of each configuration on the same layouts.

=============  =====  ======  =====================  ===============
Config         Mode   Corner  Setup WNS, TNS, ends   Hold WNS, ends
=============  =====  ======  =====================  ===============
lrp_part       func   SS      +21.4, 0, 0            +47.0, 0
lrp_part       func   TT      +168.0, 0, 0           +31.1, 0
lrp_part       func   FF      +229.3, 0, 0           +16.7, 0
lrp_part       shift  SS      +4,696.9, 0, 0         +47.0, 0
lrp_part_1125  func   SS      -31.6, -1,355.5, 53    +47.0, 0
lrp_part_1125  func   TT      +115.0, 0, 0           +31.1, 0
lrp_part_1125  func   FF      +176.3, 0, 0           +16.7, 0
lrp_part_1125  shift  SS      +4,696.9, 0, 0         +47.0, 0
lrp_top        func   SS      +6.7, 0, 0             +35.1, 0
lrp_top        func   TT      +122.8, 0, 0           +26.8, 0
lrp_top        func   FF      +164.6, 0, 0           +15.7, 0
lrp_top        shift  SS      +433.7, 0, 0           +35.1, 0
lrp_top_1125   func   SS      -17.2, -427.4, 99      +35.1, 0
lrp_top_1125   func   TT      +103.8, 0, 0           +26.8, 0
lrp_top_1125   func   FF      +145.6, 0, 0           +15.7, 0
lrp_top_1125   shift  SS      +380.7, 0, 0           +35.1, 0
=============  =====  ======  =====================  ===============

Shift at TT and FF passes at both grades with over 4.7 ns (partition) and
530 ps (top). Only setup at SS in ``func`` fails. ``lrp_top_1125`` also
fails its minimum-period item on the partition's clock pins (-31.8 ps,
four pins): the partition's timing view carries the partition's own
worst internal path. Hold does not change with the period.

Flat timing of both levels at 888 ps (``check-flat-timing``) failed setup
at SS by -20.7 ps, -357.6 ps in all over 21 endpoints, all of them the
partition's admission compare (``u_in.g_admit[4].low``) in the four
copies. Hold passed at SS (+19.4 ps) and FF (+15.9 ps), and shift passed.

3 Failing endpoints by class
============================

The failing setup endpoints at SS of the 1.125 GHz configurations are
sorted by class below. Classes without a failing endpoint give their worst
slack.

====================================  =====  =====  ========  =========
Class                                 Level  Ends   WNS (ps)  TNS (ps)
====================================  =====  =====  ========  =========
Edge-row buses (inputs)               part   48     -31.6     -1,258.3
Partition admission compare           part   5      -25.3     -97.2
Partition sums and peak compares      part   0      +38.1     0
Row SRAM reads                        part   0      +538.6    0
Predictor (``kp``)                    top    3      -17.2     -48.4
Scorer, other paths                   top    1      -14.8     -14.8
Event-bus landing and ``ev_ready``     top   87     -12.3     -322.1
DMA in and out                        top    5      -11.6     -23.2
Partition pins to top registers       top    1      -9.3      -9.3
Points                                top    1      -8.4      -8.4
Collect, part select                  top    1      -1.2      -1.2
Scorer accumulator and clear          top    0      +54.4     0
Ring SRAM reads                       top    0      +212.8    0
Hold at FF                            both   0      +15.7     0
====================================  =====  =====  ========  =========

4 Worst path of each failing class
==================================

Clock arrivals are read in the setup report of ``func`` at SS, launch
late (derate 1.113) and capture early (0.95). The port budgets count from
the reference register that the SDC takes as the mean arrival.

Edge-row inputs, ``edge_w_in[13]`` to ``rows_q[0][13]``. Input delay 520
ps from the reference at 219.3 ps, six ``BUFx4`` RVT hold buffers and the
port buffer (43 ps each, 304 ps in all, wire under 1 ps), capture at
169.5 ps, setup 16.7 ps. The hold buffers serve the edge rows' -50 ps
minimum delay at FF, where sign-off reads +24 to +28 ps of hold on these
48 endpoints, against the flow's 15 ps margin. Cause: the flow timed FF
in the same mode as SS, so with the SS derates (1.113 late on the capture
clock, against 1.05), which asks some 13 ps more hold at FF than sign-off
does. Each such ps costs some 2.6 ps at SS, the ratio of a buffer's
delay at the two corners. Fix: each corner in a mode of its own in the
flow, so that FF gets its own derates, and the period of 888 ps in every
stage. Predicted gain: one or two hold buffers fewer, +40 to +80 ps.

Partition admission, ``u_in.g_admit[4].low_part[14]`` to
``u_in.g_admit[4].low[1]``. A carry chain of ten ``FAx1`` (seven RVT,
three LVT) with four RVT rebuffers and one hold buffer (30.7 ps), 838 ps
of data after a clock arrival of 204.0 ps, capture at 170.9 ps behind a
clock gate. Cause: the chain was repaired for 941 ps and left in RVT.
Fix: the flow's repair at 888 ps, faster threshold voltage by slack, and
the hold fix above. Predicted gain: +30 ps or more (LVT is some 15%
faster than RVT on such a chain).

Predictor, ``u_predict.calc_ks_high[1]`` to ``u_predict.kp[10]``. 27
stages, LVT and SLVT, through an adder (``FAx1``, ``MAJx2``), 836 ps of
data, clock arrivals 453.1 ps and 371.1 ps. Cause: repaired for 941 ps.
Fix: repair at 888 ps with SLVT by slack (the top uses 6.5% SLVT against
the 28% cap). Predicted gain: +20 ps.

Scorer, ``u_score.e_term[2][0]`` to ``u_score.f_terms[22]``. 21 stages,
mostly LVT ``FAx1`` carry stages with two slew buffers, 827 ps of data.
Cause and fix as for the predictor. Predicted gain: +20 ps.

Event-bus landing, ``ev_data[148]`` to ``u_ev_land.land_data[148]``.
Input delay 578 ps from the reference at 448.1 ps, six hold buffers
(``BUFx2``/``BUFx4`` RVT, 195 ps) to the landing register, whose clock
arrives at 368.1 ps, 80 ps before the reference in this reading (36 ps of
it derate on a 400 ps tree). Sign-off reads +16.8 ps (worst) and +22.6
ps (mean) of hold at FF on the 256 ``ev_data`` endpoints. Cause and fix
as for the edge rows. Predicted gain: one hold buffer fewer, +30 ps.

DMA, ``dmo_tready`` to ``u_emit.dmo_tdata[11]``; points, ``pt_tready``
to ``u_emit.pt_tvalid``. The ready input fans out to the enables of the
output registers. Cause: buffer tree sized for 941 ps. Fix: repair at
888 ps. Predicted gain: +15 ps.

Partition pins to top registers, ``u_part0/cand_data[63]`` to
``u_collect.land_data[63]``. The partition's output arc and a route
across the north strip. Fix: repair at 888 ps. Predicted gain: +10 ps.

5 What follows
==============

Run 027 builds both levels at 888 ps with the flow's corners in modes of
their own. Nothing in this record calls for an RTL change.
