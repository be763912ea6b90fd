..
   ===========================================================================
   016-trunk-stacks.rst
   The five clock-trunk via stacks outside their cells, and the trunk ECO
   ===========================================================================

===================================================================
Run 016: the five trunk via stacks outside their cells, both levels
===================================================================

Run 014 left the clock-layer report failing at both levels: 32 shapes in
four via stacks in ``lrp_part`` and 13 shapes in one via stack in
``lrp_top`` lie below the trunk layers and outside the outline of every
tree cell on their net. This record reads each stack on the routed
layouts of run 014 (the clean clone's build folder, commit e19a068), then
gives the change to the flow and its effect. The trunk rule of the
specification (section 1), the report's rule, its marking of pin access
and the lowest trunk layers (M5 in the partition, M6 at the top) are
unchanged.

1 Reading of each stack
=======================

The stacks were read from the final DEF of each level by a scratch script
that lists every wire and via of every net within 0.1 um of the cell, by
layer, and the occupant of each track of the lowest trunk layer over the
cell. The stage that laid each wire was found by comparing the routing of
the nets named below in the DEF of the detailed-route stage, of the timing
ECO and of the final stage: each is identical in the three, so every wire
below was laid by the detailed-route stage and kept by the timing ECO.

All five cells are ``BUFx12f`` clock buffers. The input pin ``A`` is an M1
bar 18 nm wide, 18 to 36 nm inside the cell's west edge, over most of the
cell's height; the output ``Y`` covers the east two thirds. The global
routing grid has gcells of 0.57 um, a little more than two rows of
0.27 um.

``lrp_part``, ``clkbuf_leaf_25_clk`` (``BUFx12f_ASAP7_75t_SL``, FS, at
20.952 59.130, outline up to 21.924 59.400), trunk net
``clknet_4_2__f_clk``:

- Stack: M1 pin to M2 at y 59.319, M3 up the track at x 20.997 to y 59.541,
  V3 and V4 at y 59.532, 0.13 um above the cell, onto the trunk's M5 at
  x 20.988, which runs from y 58.372 to 70.684 over the input pin.
- Other nets on the tracks the stack needs: the cell's own output net
  ``clknet_leaf_25_clk`` runs on M4 at y 59.340 from x 21.072 to 21.873,
  across the cell, and rises on M5 at x 21.084 (from y 58.244 to 59.352),
  two M5 tracks east of the pin. Its M4 wire and via pad, from x 21.061,
  take the M4 track at 59.340; a via pad on the pin's column on the track
  at 59.292 would end 12 nm short of that wire's line end and 24 nm below
  it, and the track at 59.388 lies in the via keep-out along the cell's
  top edge. The cell crosses the gcell edge at y 59.28, and the stack
  stays in the upper gcell, whose part of the cell holds only those three
  M4 tracks.
- M5 over the cell: 20 tracks, 16 free; taken are 20.988 (the trunk
  itself), 21.084 and 21.804 (own output net), 21.228 and 21.516 (signal
  nets).

``lrp_part``, ``clkbuf_leaf_33_clk`` (``BUFx12f_ASAP7_75t_SL``, N, at
41.634 55.620, up to 42.606 55.890), trunk net ``clknet_4_3__f_clk``:

- Stack: M3 from the pin at y 55.836 up to y 56.037, V3 and V4 at y 56.028,
  0.14 um above the cell; the trunk then runs on M4 at y 56.028 to its M5
  at x 42.684, east of the cell.
- Other nets: the own output net ``clknet_leaf_33_clk`` runs on M4 at
  y 55.692 from x 41.712 to 42.537, across the cell, and on M5 at x 41.724
  from y 52.992 to 56.412, the M5 track next to the pin's, over the whole
  cell. The cell crosses the gcell edge at y 55.86.
- M5 over the cell: 20 tracks, 11 free, 41.676 over the pin among them;
  taken are 41.724 (own output net) and eight signal nets.

``lrp_part``, ``clkbuf_leaf_49_clk`` (``BUFx12f_ASAP7_75t_SL``, N, at
97.308 106.380, up to 98.280 106.650), trunk net ``clknet_4_5__f_clk``:

- Stack: M3 from the pin down to y 106.227, V3 and V4 at y 106.236,
  0.13 um below the cell, where the trunk's M5 at x 97.356 ends, coming
  from below.
- Other nets: none on M4 inside the outline; signal nets on M3 next to the
  pin's track (x 97.317 and 97.425, through the cell) and on M5 at 97.452
  to 97.596. The cell crosses the gcell edge at y 106.59, and the stack
  stays in the lower gcell, on the side of the trunk's M5.
- M5 over the cell: 21 tracks, 17 free, the three over the pin (97.308,
  97.356, 97.404) among them; taken are three signal nets and the own
  output net at 98.268.

``lrp_part``, ``clkbuf_leaf_1__08642_`` (``BUFx12f_ASAP7_75t_SL``, FS, at
36.936 159.030, up to 37.908 159.300), trunk net ``clknet_0__08642_``:

- Stack: M3 from the pin down to y 158.883, V3 and V4 at y 158.892,
  0.14 um below the cell, where the trunk's M5 on x 36.972 ends, coming
  from below.
- Other nets: the signal net ``net81`` holds the M5 track over the pin
  (x 36.972) from y 158.980 to 162.552, over the whole cell, and the next
  one but one (x 37.164) below it; the own output net runs on M3 at
  x 37.053, two tracks east of the pin, through the whole cell. The cell
  lies inside one gcell row, whose lower edge is its own.
- M5 over the cell: 20 tracks, 15 free, 37.020 next to the pin's among
  them; taken are 36.972 (``net81``), 37.068 (another clock gate's trunk
  ``clknet_0__08646_``) and three signal nets.

``lrp_top``, ``clkbuf_5_5_0_clk`` (``BUFx12f_ASAP7_75t_R``, FS, at 356.508
7.830, up to 357.480 8.100), trunk net ``clknet_4_5__f_clk``:

- Stack: M3 from the pin down to y 7.683, V3, V4 and V5 at y 7.692,
  0.14 um below the cell, onto the trunk's M6 at y 7.696, which runs below
  the cell from x 356.556 to 357.520.
- Other nets: the signal net ``net519`` runs on M4 at y 7.932 and rises on
  M5 at x 356.748 inside the cell, four M5 tracks east of the pin. The
  cell's own output net ``clknet_5_5_0_clk`` (itself a trunk net) runs on
  M6 at y 8.016 over the cell. The cell crosses the gcell edge at y 7.98.
- M6 over the cell (horizontal, 4 tracks): 7.888 taken by the signal net
  ``net4853``, 8.016 by the own output net, 7.952 and 8.080 free.

In short, in each case a track inside the outline was free on the lowest
trunk layer, and the stack still left the cell: the router put it where
the trunk wire already ran outside the cell, and the tracks on the layers
below the trunk layers inside the cell near the pin were taken, or made
unusable by line-end rules, by wires laid around it: the own output net
(``leaf_25``, ``leaf_33``), a signal net on the trunk layer over the pin
(``leaf_1__08642_``), a signal net on M4 and M5 in the cell (top). Only
``clkbuf_leaf_49_clk`` shows no such wire; there the trunk's M5 ended
0.13 um below the cell and the stack was laid to meet it.

2 Change to the flow
====================

Candidates judged:

- Keeping every tree cell's own output net off the tracks over its input
  pin on the layers below the trunk layers: the router has no per-net
  obstruction, and a metal keep-out over the pin also blocks the trunk
  (run 012, x3 to x5). In two of the five cases the blocking wire is not
  the own output net.
- Placing or orienting tree cells by the trunk layer's track grid: each of
  the five cells already has free tracks of the lowest trunk layer over
  it (section 1), so the placement rule would not have acted on these.
- A scripted ECO stage on the routed database, found by query: taken.

The new stage ``trunk_eco`` (``flow/trunk_eco.tcl``) runs after the timing
ECO and before fill, at both levels. It finds by query every tree cell
nearest to a trunk shape below the trunk layers that lies outside the
outline of every cell on its net (the specification's rule, computed on
the database). For each such cell it opens a trial, takes up the wires of
the cell's own nets (the trunk net into it and its output net) and of
every other signal net with a shape from M3 up to the lowest trunk layer
over the input pin (within 0.1 um of it, two tracks of that layer), and
routes them again with the trunk nets first. A try is kept only when the
cell has no stray shape left and the router has no violation; otherwise it
is taken back, wires and all, and the cell moves by one site, then by one
site the other way, and so on up to four sites, to a place in its row
clear of other cells, of the straps by 0.1 um and of other tree cells by
two sites. The stage then checks the rules, antennas, wiring and
placement, and fails on any fault or on negative slack in its own timing.

3 Result on the run-014 layouts
===============================

The stage was run on the timing-ECO databases of run 014 (scratch folder,
four threads), and the report was run on its DEF.

.. code-block:: text

   lrp_part (28 s)
   cell                          sites   nets   strays violations  result
   clkbuf_leaf_25_clk                0      2        8          0  taken back
   clkbuf_leaf_25_clk                1      2        0          0  kept
   clkbuf_leaf_33_clk                0      3        0          0  kept
   clkbuf_leaf_49_clk                0      4        0          0  kept
   clkbuf_leaf_1__08642_             0      4        0          0  kept
   setup at SS 7.2 -> 7.1 ps, hold at FF 17.1 -> 17.1 ps (flow's timing)

   lrp_top (21 s)
   clkbuf_5_5_0_clk                  0      3        0          0  kept
   setup at SS 4.0 -> 3.9 ps, hold at FF 6.7 -> 6.5 ps (flow's timing)

   CLOCK LAYERS lrp_part: PASS, 106 trunk nets, shapes below M5: pin access 6322
     (M1 403, M2 1209, M3 1561, M4 1537, V1 403, V2 403, V3 403, V4 403), other 0
   CLOCK LAYERS lrp_top: PASS, 98 trunk nets, shapes below M6: pin access 8655
     (M1 417, M2 1251, M3 1405, M4 1647, M5 1850, V1 417, V2 417, V3 417, V4 417,
     V5 417), other 0

No router marker, antenna violation or wiring fault was left at either
level. Four of the five stacks went inside their cell once the wires
around the pin were laid after the trunk; ``clkbuf_leaf_25_clk`` needed a
move of one site (54 nm) east.

The whole flow with the stage, from an empty build folder, and the
sign-off runs on it are run 017.
