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
Cells and taps                  5,213 um2            first global placement
Memories                        5,618 um2            8 x 16.72 x 42.0
Core                            126.63 x 164.70      2,345 sites x 610 rows
Core area                       20,856 um2           (5,213 + 5,618) / 0.52
Aspect (height / width)         1.301
Utilization                     51.9%                target 52 +- 1
Core margin                     1.08                 4 rows on each side
Die                             128.79 x 166.86      core + 2 x 1.08
==============================  ===================  ========================

1.2 Memories and channels
-------------------------

The eight ``fakeram_256x64`` stand in four columns of two, in orientation R0,
with their pins on the west edge on M4. Column k holds local row 2k at the
south and row 2k+1 at the north, and column 0 is the westmost. Each column
is a quarter of the core wide (31.66), and its memories sit at its east
side, so that the logic channel of the column lies west of the memories,
next to their pins. That channel holds the staging, sums and peak trackers
of the column's two rows.

==============================  ===================  ========================
Quantity                        Value                Derivation
==============================  ===================  ========================
Column pitch                    31.66                126.63 / 4
Channel west of each column     14.90 to 14.98       31.66 - 16.72, snapped
South memories, lower edge      y = 7.536            core edge + 6.48
North memories, upper edge      y = 159.264          core edge - 6.48
Band between the memories       67.73                164.70 - 2 x (42.0 + 6.48)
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
with an ideal clock. The tree, built at a later stage, starts at that pin,
with the memories' clock pins hung on the register tree rather than on a
tree of their own. The clock gates of the row staging, the peak trackers
and the candidate buffer are instances of ``lrp_clock_gate``, whose test
enable is ``scan_en``.

1.6 Scan
--------

Every flop is replaced by its scan twin after the floorplan (``DFFHQNx*`` by
``SDFHx*``), with ``SE`` on ``scan_en``. After the first global placement
the flops are stitched by location into 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``, all on ``clk``. The order runs over upright bands of
2.64, half a chain's share of the width, so that each chain runs north and
back and starts and ends near its ports on the south edge. The chains are
balanced to one flop, and none ends on a synchronizer's first stage. The
present RTL has 7,540 flops, which gives chains of 314 and 315 flops,
above the limit of 300.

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
Partition die                   128.79 x 166.86      section 1.1
Channel between partitions      11.88 set, at most   220 sites
                                11.90 placed
East strip                      2.16                 40 sites
South strip (landing flops)     8.10                 30 rows
North strip (memories, scorer)  20.25                75 rows
Core width                      569.16               16.20 + 4 x 128.79 + 3 x 11.88
                                                     + 2.16
Core height                     195.21               8.10 + 166.86 + 20.25
Core margin                     1.08
Die                             571.32 x 197.37
==============================  ===================  ==============================

2.2 Macros
----------

==========================  =========================  ===================================
Macro                       Place (lower left)         Rule
==========================  =========================  ===================================
``u_part0`` .. ``u_part3``  x = 17.28, 157.97,         R0, west to east, 8.10 above the
                            298.66, 439.30; y = 9.22   core edge, moved by up to 0.04
                                                       as the macro placer puts their
                                                       pins on the routing grid
Eight ``fakeram_32x46``     y = 180.53                 R0, centred in the north strip,
                                                       four on each side of a 24.0 gap
                                                       at the middle for the scorer,
                                                       pitch 12.08 with a 6.0 pin
                                                       channel west of each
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
       ``scan_out[24p+23:24p]``
South  ``ev_valid``, ``ev_ready``, ``ev_last``,          44% to 56%
       ``ev_sof``, ``ev_eof``, ``scan_en``
North  ``dmi_*``, ``dmo_*``, ``pt_*``                    25% to 75%
West   ``reg_*``, ``rst_n``                              20% to 80%
East   ``scan_in[116:96]``, ``scan_out[116:96]``         30% to 70%
=====  ================================================  ===========================

2.4 Power grid
--------------

==========  ======  =========  ==================================================
Layer       Width   Pitch      Use
==========  ======  =========  ==================================================
M1, M2      0.018   0.54       rails in the strips and channels
M5          0.120   5.4        straps in the strips, joined to the memories' M4
M6          0.544   10.8       straps in the strips, right under the M8 straps
M7          0.544   10.8       short upright straps over each partition
M8          1.6     10.8       mesh over the die, each strap right over one of
                               the partitions' M6 supply straps
M9          1.6     21.6       mesh over the die, supply pins
==========  ======  =========  ==================================================

The partitions' M6 straps and the M8 straps run the same way, so the upright
M7 straps cross both where they overlap, and each crossing holds a V6 and a
V7 via, the M8-M7-M6 stack. The grid script derives the M8 pitch and offset
from the straps of the placed partitions and stops the flow unless every
partition supply strap has such a stack. The present layout has 124
partition straps, all with a stack.

2.5 Clock plan
--------------

``clk`` enters at the middle of the south edge, under the east end of
``u_part1``. Its tree will run a balanced trunk from there to the four
partitions' clock pins at the middle of their south edges and to the
strips' registers. ``reg_clk`` enters on the west edge with the register
port and clocks only the register interface.

2.6 Scan
--------

The partitions' chains pass straight from the south pins under each
partition to its own scan ports. The top's own flops form 20 chains on
``clk`` (``scan_in[115:96]``) and one on ``reg_clk`` (``scan_in[116]``), with
their ports on the east edge. The order runs over horizontal bands of 4.86,
so that each chain runs west and back to the east edge. The present RTL has
7,274 flops on ``clk``, which gives chains of 363 and 364 flops, above the
limit of 300, and 73 on ``reg_clk``.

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
