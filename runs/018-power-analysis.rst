..
   ===========================================================================
   018-power-analysis.rst
   Where release 1.1 spends its power on the workload
   ===========================================================================

======================================================
Run 018: power of release 1.1 by group, unit and cause
======================================================

Release 1.1 draws 52.89 mW a partition and 253.34 mW for the block on the
sustained workload (``test=workload``) at TT, as the power check of the
sign-off command measures it. This record reads that figure before any
change. Its input is the sign-off folder of run 017, whose ``make
signoff`` rebuilt release 1.1 (commit 272c9f1) with ``make flow`` from an
empty build folder and ran the whole sign-off command, power check
included, at both levels. The tables come from ``make power-report``
(``scripts/clock_nets.tcl`` and ``scripts/power_report.py``) on those
folders. Nothing in them was estimated beyond what the power check states:
activity from a zero-delay run, so glitches are left out, and the
memories' fixed figures of the limits (2.5 mW a 256x64 and 0.8 mW a 32x46
memory).

The report script stops on a line or pin it can't read and on a group sum
that differs from the power check's own figure by more than 0.5%. It was
seen to fail on a table cut after 1,000 lines (clock tree 0 mW against
2.544 mW) and on a line of two fields.

1 Power by group
================

The groups follow the power check: clock tree (the drivers of clock nets,
clock gates included), registers, combinational cells and memories. A
memory's Liberty figure is its clock pin's internal energy, 1.345 pJ on
each edge, its leakage and the switching of its read port.

==========================  ========  ========  =========  =======  ========
Group, mW                   Level     Internal  Switching  Leakage  Total
==========================  ========  ========  =========  =======  ========
Clock tree                  lrp_part  0.927     1.593      0.024    2.544
Registers                   lrp_part  4.981     0.155      0.002    5.138
Combinational               lrp_part  0.541     0.626      0.015    1.181
Memories, Liberty           lrp_part  22.936    0.060      1.031    24.027
Memories, fixed figure      lrp_part                                20.000
All                         lrp_part  29.384    2.434      1.073    52.891
Clock tree                  lrp_top   1.563     2.248      0.000    3.811
Registers                   lrp_top   6.230     0.105      0.002    6.337
Combinational               lrp_top   0.483     0.758      0.043    1.284
Memories, Liberty           lrp_top   22.881    0.034      1.031    23.947
Memories, fixed figure      lrp_top                                 6.400
Partitions, own runs        lrp_top                                 211.562
All                         block                                   253.341
==========================  ========  ========  =========  =======  ========

Of the 166.9 mW that is not a memory's fixed figure, 114.6 mW (69%) is the
16 memories' clock pins: 2.86 mW each, on every cycle. Registers take
26.9 mW, clock trees 14.0 mW, combinational cells 6.0 mW and the cells'
leakage 0.2 mW.

2 Power by unit
===============

Cells with a hierarchical name belong to their unit. Cells that the flow
added (repair and hold buffers) go to the unit of the first register or
memory that their output reaches, and clock-tree cells form a row of
their own. The memories' fixed figures are left out.

========  =====================  ======  ========
Level     Unit                   Cells   Total mW
========  =====================  ======  ========
lrp_part  ``g_row`` (8 rows)     4,928   25.609
lrp_part  clock tree             364     2.544
lrp_part  ``u_in``               20,951  2.162
lrp_part  ``g_nsum`` (8)         3,140   0.855
lrp_part  own registers          1,635   0.832
lrp_part  ``g_peaks`` (8)        4,021   0.585
lrp_part  no unit                2,084   0.287
lrp_part  ``u_cand_out``         2,314   0.017
lrp_top   ``g_ring`` (4 slots)   1,054   24.469
lrp_top   clock tree             314     3.811
lrp_top   ``u_ev_land``          6,855   3.264
lrp_top   ``u_score``            5,355   1.659
lrp_top   ``u_emit``             2,172   0.709
lrp_top   ``u_predict``          1,329   0.359
lrp_top   ``u_regs``             983     0.312
lrp_top   ``u_dmi``              1,489   0.254
lrp_top   ``u_collect``          6,078   0.240
lrp_top   ``u_gate``             793     0.142
lrp_top   rest                   3,572   0.160
========  =====================  ======  ========

The rows and ring slots are their memories: 24.0 mW of the 25.6 mW in
``g_row`` and 23.9 of the 24.5 mW in ``g_ring`` are the memories' Liberty
figures.

3 Causes
========

3.1 Memories clocked on idle cycles
-----------------------------------

Every memory's clock pin sees every edge of ``clk``, while its ``ce`` is
high on 30.2% of the cycles in a partition (the row schedule reads or
writes the eight row memories together) and on 14.8% to 16.5% at the top
(pair and record memories of each ring slot). The macro does nothing on
an edge with ``ce`` low, yet its clock pin's energy is the same.

==================  ==============  ===============  ====================
Memories            ce duty         Clock pin, mW    Saving if gated, mW
==================  ==============  ===============  ====================
8 row (partition)   0.302           2.858 each       2.002 each, 16.01
8 ring (top)        0.148 to 0.165  2.858 each       2.39 to 2.44, 19.30
==================  ==============  ===============  ====================

Gating each memory's clock by its own ``ce`` saves 4 x 16.01 + 19.30 =
83.3 mW, 32.9% of the block, less the power of 40 clock gates (a gate
clocked every cycle takes some microwatts).

3.2 Memory pins toggling while idle
-----------------------------------

Address, write-data and write-enable pins toggle 5 to 6 times a cycle in a
row memory and about 1.2 times a cycle in a ring memory on cycles with
``ce`` low (assuming the toggles independent of ``ce``). The Liberty
energy of all non-clock pins of a memory comes to 0.009 mW (its internal
figure less the clock pin's), and the switching of the nets that drive
them is part of the registers' and combinational switching of 0.16 and
0.63 mW in a partition. Holding these pins steady saves well under 0.1 mW
a partition.

3.3 Registers clocked while they keep their value
-------------------------------------------------

A register's internal power is mostly its clock pin's. Per unit, the
share of registers behind a clock gate, the mean share of clocked cycles
on which a register keeps its value, and the internal power on those
cycles, which bounds what any further gating can save:

========  ====================  =========  =======  ======  ========  ==============
Level     Unit                  Registers  Gated %  Kept %  Internal  On kept cycles
========  ====================  =========  =======  ======  ========  ==============
lrp_part  ``u_in``              3,808      60       89      1.981     1.934
lrp_part  ``g_row``             1,960      88       86      1.242     1.024
lrp_part  own registers         485        0        89      0.708     0.613
lrp_part  ``g_nsum``            432        0        91      0.601     0.536
lrp_part  ``g_peaks``           848        62       91      0.438     0.407
lrp_top   ``u_ev_land``         1,667      0        93      2.255     2.077
lrp_top   ``u_score``           1,109      0        96      1.463     1.399
lrp_top   ``u_emit``            556        0        100     0.684     0.682
lrp_top   ``g_ring``            416        0        100     0.513     0.511
lrp_top   ``u_collect``         1,612      91       95      0.223     0.219
========  ====================  =========  =======  ======  ========  ==============

Most of that power is in pipeline registers that load every cycle (the
partition's ``rows_q``, ``row_sum_q``, ``column_bins`` and the row
``write_word``, which change on 9% to 12% of cycles). Gating them by the
beat's valid holds stale values in place of new ones, which changes the
registers' contents and leaves no register-matched proof. The registers
that already load under an enable are the safe class, gated by that same
enable: at the top the lane queue ``u_ev_land.g_bcast[*].lane_mem``
(1,024 registers, 1.32 mW, written on 3% of cycles), ``u_emit``'s
``dmo_mem``, ``pt_mem``, ``dmo_tdata`` and ``pt_tdata``, ``u_dmi``'s
``land_data`` and smaller groups, about 2.3 mW; in a partition the peak
trackers' ``excess_prev`` and ``excess_cur`` and the settings copies,
about 0.35 mW. Together about 3.7 mW for the block (1.5%).

The existing clock gates are enabled on 0.1% (settings and window
copies in ``u_in``), 0.4% to 1.0% (peak trackers), 10.1% (row staging
words) and 80.5% (row write words) of cycles.

3.4 Clock trees
---------------

========  =====================  ====  =====  ======  =======  ========
Level     Driving cell           Nets  Loads  Pin fF  Wire fF  Power mW
========  =====================  ====  =====  ======  =======  ========
lrp_part  ``BUFx12f`` (SLVT)     254   7,329  3,324   1,337    2.000
lrp_part  ``BUFx16f`` (SLVT)     5     103    66      55       0.119
lrp_part  ``BUFx24`` (SLVT)      54    977    667     245      0.386
lrp_part  ``ICGx1``              51    51     115     4        0.039
lrp_top   ``BUFx12f`` (RVT)      262   6,162  2,841   1,074    3.052
lrp_top   ``BUFx16f`` (RVT)      23    289    258     138      0.366
lrp_top   ``BUFx24`` (RVT)       27    139    153     119      0.393
lrp_top   ``ICGx1``              2     2      4       1        0.001
========  =====================  ====  =====  ======  =======  ========

The sinks' pins are 72% of the switched capacitance in either tree, and
the buffers' internal power is 0.93 mW in a partition and 1.56 mW at the
top. Smaller leaf buffers save part of the internal power and little of
the switching, an estimated 0.4 mW a partition and 0.6 mW at the top
(about 2.2 mW for the block, 0.9%), against the insertion-delay and skew
limits that the present trees meet with small margins.

3.5 Leakage and sizing
----------------------

At TT the kit's cells leak 0.042 mW in a partition and 0.045 mW at the
top, SLVT cells most of it (0.034 and 0.039 mW); the rest of the leakage
(1.031 mW at each level) is the memories' Liberty figure. Moving cells
with slack to a higher threshold voltage saves under 0.2 mW for the
block. Downsizing cells with slack acts on the combinational group (1.18
and 1.28 mW, internal and switching) and the registers' switching, of
which it can take a part.

3.6 Wide datapaths on invalid cycles
------------------------------------

The combinational group is 1.18 mW a partition and 1.28 mW at the top,
internal and switching together. Holding wide buses and adders on cycles
whose valid is low can save only a part of that, at most about 6 mW for
the block.

4 Candidates and predicted savings
==================================

The fixes are judged in the order of their predicted saving for the block.

====  ================================================  =================  ==================
No.   Candidate                                         Predicted saving   Taken
====  ================================================  =================  ==================
1     Each memory's clock gated by its own ``ce``       83.3 mW (32.9%)    Yes (run 019)
2     Registers with an enable gated by it              about 3.7 mW       No, listed
3     Smaller leaf buffers in the clock trees           about 2.2 mW       No, listed
4     Wide datapaths held on invalid cycles             under 6 mW         No, listed
5     Threshold voltage and size recovery by slack      under 0.2 mW       No, listed
6     Memory pins held while idle                       under 0.4 mW       No, listed
====  ================================================  =================  ==================

Candidate 1 alone gives three times the aim of 10%, changes only the two
memory wrappers, keeps every register and keeps the function. The others
together are bounded by about 12 mW (5%) and each needs a change of its
own with its proof or review. They are left for a later release.
