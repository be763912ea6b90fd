..
   ===========================================================================
   floorplan.rst
   Kankakee-LRP floorplans of the partition and the top
   ===========================================================================

==========================
Kankakee-LRP floorplans
==========================

This document gives the floorplans of the two levels as the layout flow
builds them: outlines, utilization, macro and pin placement, channels,
power grid, clock plan and scan. The settings live in the layout flow's
level files, and the floorplan check holds each placed layout to the
targets below. All sizes are in micrometres on ASAP7, whose placement site
is 0.054 wide and 0.270 high.

1 Partition ``lrp_part``
========================

1.1 Outline
-----------

The core is sized so that standard cells, taps and memories fill 52% of it,
with a height of 1.3 times the width. The area was measured at the first
global placement and then fixed in whole sites and rows.

==============================  ===================  ========================
Quantity                        Value                Derivation
==============================  ===================  ========================
Cells and taps                  4,936 um2            first global placement
Memories                        5,618 um2            8 x 16.72 x 42.0
Core                            124.90 x 162.54      2,313 sites x 602 rows
Core area                       20,301 um2           (4,936 + 5,618) / 0.52
Aspect (height / width)         1.301
Utilization                     52.0%                target 52 +- 1
Core margin                     1.08                 4 rows on each side
Die                             127.06 x 164.70      core + 2 x 1.08
==============================  ===================  ========================

1.2 Memories and channels
-------------------------

The eight ``fakeram_256x64`` stand in four columns of two, in orientation R0,
with their pins on the west edge on M4. Column k holds local row 2k at the
south and row 2k+1 at the north, and column 0 is the westmost. Each column
is a quarter of the core wide (31.23), and its memories sit at its east
side, so that the logic channel of the column lies west of the memories,
next to their pins. That channel holds the staging, sums and peak trackers
of the column's two rows.

==============================  ===================  ========================
Quantity                        Value                Derivation
==============================  ===================  ========================
Column pitch                    31.23                124.90 / 4
Channel west of each column     14.46 to 14.50       31.23 - 16.72, snapped
South memories, lower edge      y = 7.536            core edge + 6.48
North memories, upper edge      y = 157.104          core edge - 6.48
Band between the memories       65.58                162.54 - 2 x (42.0 + 6.48)
Keep-out around each memory     1.08 on all sides    rows cut by the tap step
==============================  ===================  ========================

The strips of 6.48 along the south and north edges give the edge pins room
to reach the channels. The east column's memories end 0.02 short of the
core's east edge, so no row piece too short for a tap remains there.

1.3 Pins
--------

Signal pins are on M5 along the south and north edges and on M4 along the
west and east edges, 0.024 wide and 0.192 deep, with at least one free
track between neighbours.

=====  ================================================  ===========================
Side   Ports, in order                                   Span of the edge
=====  ================================================  ===========================
South  ``clk``                                           middle
South  ``bin_data`` in lane order, bit 0 westmost        whole edge
South  ``rst_n``, ``part_index``, ``bin_valid``,         between the lanes
       ``bin_first``, ``bin_cols``, ``scan_en``,
       ``scan_in``, ``scan_out``
North  ``cfg_*``, ``win_*``, ``cand_ready``,             2% to 98%
       ``cand_valid``, ``cand_data``
West   ``edge_w_in``, then ``edge_w_out``                36% to 50%, 50% to 64%
East   ``edge_e_out``, then ``edge_e_in``                36% to 50%, 50% to 64%
=====  ================================================  ===========================

M6 is kept free of the partition's wires over ``clk``, 0.3 um each side
of the pin's centre and 0.4 um into the die, and the abstract leaves that
opening in its M6 obstruction. The top's clock net then drops from its
M6 trunk onto the pin inside the partition's outline (section 2.5).

Lane r of ``bin_data`` lies under column r / 2, the column that holds row
r. Bit i of ``edge_w_in`` faces bit i of ``edge_e_out`` at the same height,
and bit i of ``edge_w_out`` faces bit i of ``edge_e_in``, so that the top's
edge wires cross each channel straight.

1.4 Power grid
--------------

==========  ======  =========  =========  ==========================================
Layer       Width   Pitch      Offset     Use
==========  ======  =========  =========  ==========================================
M1, M2      0.018   0.54       0          rails along the rows
M5          0.120   5.4        0.3        straps over the cells and the memories,
                                          joined to the memories' M4 supply stripes
M6          0.544   10.8       2.7        supply pins, VDD and VSS in turn every 5.4
==========  ======  =========  =========  ==========================================

The M6 pitch, width and offset are fixed in the partition's grid script.
The top reads the placed straps from the partition's abstract and lays an
M8 strap over each of them.

1.5 Clock plan
--------------

``clk`` enters at the middle of the south edge. The placement stages time
with an ideal clock. The tree, built after detailed placement, starts at
that pin and runs its trunk on M5 and M6. The clock gates of the row
memories, the row staging, the peak trackers and the candidate buffer are
instances of ``lrp_clock_gate``, whose test enable is ``scan_en``.

================================  =============================================
Setting                           Value
================================  =============================================
Buffers                           BUFx12f, BUFx16f, BUFx24 (root), all SLVT
Sinks per leaf                    up to 64
Slew aim at the registers         55 ps, under the 60 ps clock limit
Skew bound of the tree builder    40 ps
Wire estimate                     M5's resistance and capacitance
Trunk layers                      M5 and M6
Memory clock gates                one SLVT ICGx4 each, on the parent net of a leaf
                                  whose registers lie within 10 ps of the median
                                  of the ungated leaves, driving one SLVT
                                  BUFx12f beside the memory's clock pin
Memory gates on one parent net    at most one
Stronger drivers                  BUFx24 on each net above the leaves whose
                                  slowest load reads over 45 ps at the tree
                                  stage's estimate
Clock cells at row ends           moved onto the nearest M2 to M5 via stack when
                                  more than 3.0 um from it
================================  =============================================

Release 1.4 adds the last three settings. In release 1.3 four memory
gates shared one parent net with five leaf buffers, and their clock pins
read 63.3 ps at SS on the sign-off extraction. A write gate's root at a
row end 4 um past the last via stack of its rails gave the partition's
worst static drop (run 031).

The tree builder would give the memories a tree of their own, clocked well
before the registers. Each memory's clock gate (in its wrapper) leaves the
clock net before the tree is built. Each gate then stands on the same
parent net as a nearby leaf of the register tree, so that the memory is
clocked with the registers, and drives a leaf buffer of the memory's own
beside its clock pin. The leaves behind the other clock gates come a
gate's delay later than the free ones, so the median of the free leaves
is the reference, not the mean of all. The gate alone, driving the
memory's 25 fF clock pin, left 73 ps of transition at its output at SS,
over the 60 ps clock limit; with the buffer the memory clock nets see at
most 29 ps (Kankakee-LRP runs, run 024).

The routed tree of run 024 (release 1.2), from extracted wires with one
corner loaded at a time, as the partition's timing views see it:

======  ===========  ===========  ===========  ===========  ===================
Corner  Insertion    Insertion    Insertion    Skew         Registers and
        min          mean         max                       memories
======  ===========  ===========  ===========  ===========  ===================
SS      168.6        188.1        210.4        41.8         8,097
FF      115.0        124.7        137.7        22.8         8,097
======  ===========  ===========  ===========  ===========  ===================

Release 1.1 (run 017) had 184.1, 199.4 and 221.5 ps at SS. The tree was
built anew on release 1.2's netlist and came out about 10 ps faster
(run 020: 169.4, 189.0 and 210.9 ps).

The tree builder gives the 8,100 registers a tree seven to eight buffers
deep, whatever its settings. In RVT buffers it reached 335 to 339 ps from
the clock pin in flat timing, over the 300 ps budget, and SLVT buffers
bring it to 241 to 243 ps for some 340 cells.

A trunk net is a clock net above the leaf buffers: among its loads is a
tree buffer, a clock gate that drives tree buffers, or, at the top, a
partition's clock pin. A net into registers or memories alone is a leaf
net. The partition's tree has the trunk nets given in the table below.

=============================================================  =====
Trunk nets                                                     Count
=============================================================  =====
Into tree buffers only (the memory gates' outputs among them)     99
Parent nets of the memory clock gates                              8
Into the other clock gates                                        12
All                                                              119
=============================================================  =====

Below M5 a trunk net may only reach a cell's pin through a via stack
inside that cell's outline (specification, section 1). A clock gate on a
trunk net is reached as a buffer is, since its clock pin also lies on M1.
These buffers and gates are the tree cells below. The routing stages hold
the trunk to that rule as follows, and the clock-layer report checks it on
the routed layout.

==================================  ==============================================
Step                                Effect
==================================  ==============================================
Two free sites each side            Room for the via stacks of a tree cell's pins
Clear of the power straps           A tree cell within 0.1 um of an M5 strap, or
                                    of another tree cell in its row or the next,
                                    moves to the nearest clear place and is held
                                    there to the end of global routing, while
                                    the repairs are legalized around it
Keep-outs around each tree cell     No via of M2 to M4 from 11 nm inside its edges
                                    to 81 nm outside, and no M2 to M4 metal from
                                    30 nm outside, with power nets exempt
Trunk layers and routing order      The trunk nets keep to M5 and M6 away from
                                    their pins and are routed first
Trunk ECO on the routed layout      Each tree cell nearest to a trunk shape below
                                    M5 outside the outlines of its net's cells,
                                    found by query, gets its own nets and the
                                    signal nets over its input pin (M3 to M5,
                                    within 0.1 um) routed again, the trunk
                                    first; where that leaves a stray shape, the
                                    cell moves by 1 to 4 sites (stage
                                    ``trunk_eco``, run 016)
==================================  ==============================================

In the first hand-off of release 1.2 (run 020) the stage mended seven of
eight such cells and left one, ``clkbuf_leaf_51_clk``, whose stack lies
0.15 um below its outline; no move of up to two sites served, and the
third and fourth were taken. Mirroring the cell mended it (run 021), but
the top then overflowed at global routing. The stage now mirrors such a
cell, and global routing routes every net again where the incremental
route overflows (run 023); release 1.2's layouts of run 024 have no shape
outside pin access.

1.6 Scan
--------

Every flop is replaced by its scan twin after the floorplan (``DFFHQNx*`` by
``SDFHx*``), with ``SE`` on ``scan_en``. After the first global placement
the flops are stitched by location into 28 chains on ``scan_in[27:0]`` and
``scan_out[27:0]``, all on ``clk``. The order runs over upright bands of
2.64, so that each chain runs north and back and starts and ends near its
ports on the south edge. The chains are balanced to one flop, and none
ends on a synchronizer's first stage. The present RTL has 8,089 flops,
which gives chains of 288 and 289 flops, under the limit of 300.

``scan_en`` drives its own buffer tree, built right after the chains and
before any repair. The loads are split by location, each group halved
across its longer side, and each driver stands at the load nearest to the
middle of its group.

=====  ==============  ========  ===========  ================================
Level  Cell            Loads     Span         Count in the present layout
=====  ==============  ========  ===========  ================================
0      BUFx6f          16        30           509 leaves
1      BUFx12f         8         60           64
2      BUFx12f         8         160          8
3      BUFx16f         all       whole core   1 root
=====  ==============  ========  ===========  ================================

Levels 0 and 1 are marked dont_touch, so that repair does not rebuild the
8,140 loads as a chain. The upper levels' few long nets stay open to
repair, which puts repeaters on the port's wire and on the root's net. The
present layout has 599 buffers on the enable, at most ten from the port to
a scan pin, and a worst transition of 78 ps at the scan pins.

2 Top ``lrp_top``
=================

2.1 Outline
-----------

The four partitions stand in a row between a south strip for the event-bus
landing flops and a north strip for the ring memories and the scorer. The
register block takes a strip at the west end, next to the register pins.

==============================  ===================  ==============================
Quantity                        Value                Derivation
==============================  ===================  ==============================
West strip (registers)          16.20                300 sites
Partition die                   127.06 x 164.70      section 1.1
Channel between partitions      11.88 set, at most   220 sites
                                11.90 placed
East strip                      2.16                 40 sites
South strip (landing flops)     8.10                 30 rows
North strip (memories, scorer)  28.35                105 rows, see below
Core width                      562.25               16.20 + 4 x 127.06 + 3 x 11.88
                                                     + 2.16
Core height                     201.15               8.10 + 164.70 + 28.35
Core margin                     1.08
Die                             564.41 x 203.31
==============================  ===================  ==============================

The partitions block M2 to M6 and the top routes no signal above M7, so
every horizontal wire of the top runs in the strips. The north strip
carries the partitions' ``cand_``, ``win_`` and ``cfg_`` buses along to the
scorer, the predictor and the register block, over the ring memories,
which block M1 to M4. At the planned 75 rows, global routing left 3,364
gcell edges over their capacity by 5,273 tracks, all of them horizontal and
all between x = 240 and 340, above the memories and the middle channel.
Each of those edges carried up to 30 tracks against 21. The strip was
widened in steps and judged at global routing, with the partition's
earlier outline of 128.79 x 166.86 but for the last two rows, which have
the present outline of section 1.1.

=================  ===================  ===================  =======  ===========
North strip        Ring memories        Adjustment M2/M4/M6  Density  Edges over
=================  ===================  ===================  =======  ===========
20.25 (75 rows)    centred              0.50 / 0.20 / 0.15   0.60     3,364
27.00 (100 rows)   centred              0.50 / 0.20 / 0.15   0.60     23
28.35 (105 rows)   centred              0.50 / 0.20 / 0.15   0.60     2 to 13
28.35              at the north edge    0.45 / 0.15 / 0.10   0.60     3
29.70 (110 rows)   at the north edge    0.45 / 0.15 / 0.10   0.60     1 to 2
28.35              at the north edge    0.40 / 0.10 / 0.10   0.60     2
28.35              at the north edge    0.40 / 0.10 / 0.10   0.45     none
28.35, present     at the north edge    0.40 / 0.10 / 0.10   0.45     1 after repair
28.35, present     at the north edge    0.35 / 0.10 / 0.10   0.45     none
=================  ===================  ===================  =======  ===========

The last edges sat where the middle channel meets the strip, right above
the partitions, and moved with each placement. A wider strip did not take
them out. Lighter adjustments on the three horizontal layers and a
placement density of 0.45, which spreads the scorer and the landing flops
over the strips' free room, did. The memories stand at the north edge of
the strip, so that the band right above the partitions, where the buses
run, is free on M2 to M4. The strip of 105 rows costs 8.1 um of die
height over the plan.

2.2 Macros
----------

==========================  =========================  ===================================
Macro                       Place (lower left)         Rule
==========================  =========================  ===================================
``u_part0`` .. ``u_part3``  x = 17.28, 156.24,         R0, west to east, 8.10 above the
                            295.20, 434.11; y = 9.22   core edge, moved by up to 0.04
                                                       as the macro placer puts their
                                                       pins on the routing grid
Eight ``fakeram_32x46``     y = 189.94                 R0, 1.08 under the core's north
                                                       edge, four on each side of a 24.0
                                                       gap at the middle for the
                                                       scorer, pitch 12.08 with a 6.0
                                                       pin channel west of each
==========================  =========================  ===================================

Each partition's 64 event lanes enter right under it, so its landing flops
settle in the south strip below it. The scorer sits in the gap of the north
strip, under the DMA and point pins.

2.3 Pins
--------

=====  ================================================  ===========================
Side   Ports, in order                                   Span of the edge
=====  ================================================  ===========================
South  ``clk``                                           middle
South  ``ev_data[64p+63:64p]``, ``scan_in`` and          under partition p
       ``scan_out[28p+27:28p]``
South  ``ev_valid``, ``ev_ready``, ``ev_last``,          44% to 56%
       ``ev_sof``, ``ev_eof``, ``scan_en``
North  ``dmi_*``, ``dmo_*``, ``pt_*``                    25% to 75%
West   ``reg_*``, ``rst_n``                              20% to 80%
East   ``scan_in[136:112]``, ``scan_out[136:112]``       30% to 70%
=====  ================================================  ===========================

Pins lie on M5 on the south and north edges and on M4 on the west and
east edges, except the clock pins, which lie on the trunk layers: ``clk``
on M7 and ``reg_clk`` on M6 (section 2.5).

2.4 Power grid
--------------

==========  ======  =========  ==================================================
Layer       Width   Pitch      Use
==========  ======  =========  ==================================================
M1, M2      0.018   0.54       rails in the strips and channels
M5          0.120   5.4        straps in the strips
M5          0.120   0.54       pairs over each ring memory, joined to its M4 bars
M6          0.288   2.16       straps over each ring memory
M7          0.544   2.16       upright straps over each ring memory, up to M8
M6          0.544   10.8       straps in the strips, right under the M8 straps
M7          0.544   10.8       upright straps in the strips
M7          0.544   10.8       close upright pairs over each partition, one pair
                               straddling its middle
M8          1.6     10.8       mesh over the strips
M8          2.0     10.8       over each partition, right on its M6 supply
                               straps of the same net
M9          1.6     10.8       mesh over the die, supply pins
==========  ======  =========  ==================================================

The partitions' M6 straps and the M8 straps run the same way, so the upright
M7 straps cross both where they overlap, and each crossing holds a V6 and a
V7 via, the M8-M7-M6 stack. Over each partition a grid of its own lays the
M8 straps, with their pitch and phase taken from the placed partition's
straps, and the grid script stops the flow unless every partition supply
strap has a stack of its own net. The present layout has 120 partition
straps, all with a stack. The sign-off's drop takes a partition's current
at the middle of each strap, so one pair of M7 straps straddles that
middle, and M9 repeats every 10.8 um a net, which puts an M9 strap of
each net within 5.4 um of it.

At first the strips' M8 phase also served the partitions, and each M8
strap lay over the other net's partition strap, 0.8 um off. The check then
counted a cut of either net, and passed. With the partitions' power in the
sign-off's drop, each partition drew its current through 6 um of M7, and
the top dropped 1.76% on VDD and 2.17% on VSS at the partitions. The check
now takes only cuts of the strap's own net, and it failed all 120 straps
of that grid.

Each ring memory has a grid of its own. Its supply pins are fourteen M4
bars a rail across its width, and with only the strips' M5 pair over each
memory its current ran 7 um along one 0.12 um strap, which dropped 3.88%
at the sign-off's static IR check. The memory grid crosses the bars with
an M5 pair every 0.54 um and carries them up to the strips' M8 straps
through M6 and M7. The memories sit so that their keep-out meets the
core's north edge, and no row lies above them outside this grid.

2.5 Clock plan
--------------

``clk`` enters at the middle of the south edge, under the middle channel.
Its tree runs its trunk on M6 and M7 to the strips' registers and to the
four partitions' clock pins at the middle of their south edges, with BUFx12f,
BUFx16f and BUFx24 cells, up to 32 sinks a leaf, a slew aim of 50 ps and a
skew bound of 40 ps. The partitions' clock pins are clocked about 200 ps
ahead of the top's registers, the partitions' own insertion. At a bound of
80 ps the builder left the partitions' pins 55 ps apart. The ring
memories' clock gates stand on the tree's leaf level and each drives a
leaf buffer beside its memory, as in the partition (RVT ICGx4 and
BUFx12f); the gate alone left 103 ps at its output at SS, the buffer
40 ps (run 024). The tree stage gives no net at the top a stronger
driver, since on its estimated wires that cost the event-bus landing
its hold at FF (run 031). The timing ECO on the routed database gives a
trunk net whose slowest load reads over 56 ps at SS on its extracted
wires a BUFx24 driver, kept only where hold at FF and setup at SS stay
at their floors; on the layout of run 035 it changed one net, whose
leaf buffer's input went from 60.8 to 57.7 ps in the project's clock
report. ``reg_clk``
enters on the west edge with the register port and clocks only the
register interface.

The routed tree of run 024 (release 1.2), from extracted wires with one
corner loaded at a time, as the top's timing views see it (registers and
memories):

=========  =========  =========  =========  ======  ==============================
Corner     Insertion  Insertion  Insertion  Skew    Partition clock pins
           min        mean       max
=========  =========  =========  =========  ======  ==============================
SS         359.6      390.7      436.6      77.0    166.2 to 183.1
FF         209.3      226.3      253.0      43.8    96.8 to 108.1
=========  =========  =========  =========  ======  ==============================

With the partition's own mean insertion of 188.1 ps at SS, the partitions'
registers reach a mean of 354 to 371 ps, 20 to 36 ps ahead of the top's
registers and 17 ps apart, inside the 100 ps across the levels (74.0 ps
in the project's flat clock report). Run 020 had 380.3, 396.5 and 440.2
ps at SS (skew 59.9 ps) and pins 175.7 to 191.8 ps. Release 1.1 (run 017) had 383.8,
402.6 and 417.0 ps at SS, pins 183.8 to 192.9 ps, and its partitions'
registers within 20 ps of the top's.

The top's tree has the trunk nets given in the table below, with the
definition of section 1.5.

=============================================================  =====
Trunk nets                                                     Count
=============================================================  =====
Into tree buffers only (the memory gates' outputs among them)    101
Parent nets of the eight memory clock gates                        5
Into the collector banks' two clock gates                          2
To the partitions' clock pins                                      4
All                                                              112
=============================================================  =====

They are held to M6 and M7 by the same steps as in the partition (section
1.5), with keep-outs of M2 to M5 and the same trunk ECO below M6. A
partition's clock pin lies on M5, one layer below the top's trunk, and
counts as pin access only inside the partition's outline. The abstract
blocks M6 over the partition except for the opening over ``clk`` (section
1.3), so each of the four nets drops from M6 onto its pin inside the
outline.
``clk`` and
``reg_clk`` are the roots of their trees, so after the grid is built their
pins move onto the lowest trunk layer across their edge, ``clk`` onto M7
and ``reg_clk`` onto M6, at the nearest track 0.3 um clear of that layer's
straps.

2.6 Scan
--------

The partitions' chains pass straight from the south pins under each
partition to its own scan ports. The top's own flops form 24 chains on
``clk`` (``scan_in[135:112]``) and one on ``reg_clk`` (``scan_in[136]``),
with their ports on the east edge. The order runs over horizontal bands of
4.86, so that each chain runs west and back to the east edge. The present
RTL has 6,165 flops on ``clk``, which gives chains of 256 and 257 flops,
and 73 on ``reg_clk``.

``scan_en`` gets the partition's tree of section 1.6 over the top's 6,244
loads, the four partitions' enable pins among them: 450 leaves, 81 and 16
drivers above them and one root. The spans keep each group to one strip or
channel. The top's upper nets cross up to 560 um, and repair puts
repeaters on them, so that the longest way from the port to a scan pin
passes 16 cells. The worst transition at a scan pin is 97 ps at SS from
extracted wires.

3 Checks
========

=========================  ========================================================
Where                      What fails the flow
=========================  ========================================================
Every stage                a query in the constraints that matches nothing, an
                           unconstrained endpoint
Macro placement            a macro outside the core, overlapping another, or in
                           another orientation
Taps                       a row without a tap
Power grid                 a supply pin off its net, a grid shape not joined to
                           the rest, a partition strap without a via stack (top)
Synthesis                  SLVT cells above 28% of the cells
Floorplan check            utilization, aspect, keep-outs, pin sides, memory
                           columns, partition row and channels, routing and
                           supply layers, chain lengths, one clock a chain, no
                           chain ending on a synchronizer's first stage
=========================  ========================================================
