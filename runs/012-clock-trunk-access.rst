..
   ===========================================================================
   012-clock-trunk-access.rst
   Clock trunk pin access inside the tree cells
   ===========================================================================

==============================================
Run 012: clock trunk pin access, both levels
==============================================

The specification's clock-trunk rule (section 1) has a trunk net run from
a clock root to tree buffers, and allows a trunk shape below the trunk
layers (M5 and M6 in the partition, M6 and M7 at the top) only as pin
access: the via stack onto a tree cell's pin, with its pads, inside that
cell's outline. The clock-layer report was rewritten to that rule
(``make check-clock-layers``, ``build/checks/clock_layers.rpt``). It lists
every shape of a trunk net below the trunk layers by net, layer and
length, marks the pin access, and names the tree cell nearest to every
other shape.

The report was run first on the layouts of run 011, rebuilt unchanged on
this machine from commit 275718b. The layout changes below were then judged
one at a time on the partition, from its synthesized netlist to the final
stage, each in a scratch copy of the flow. Each run takes under four
minutes to GDS at four threads, so every change went to a detailed route.

1 Report on the run-011 layouts
===============================

The report's summary lines were as follows.

.. code-block:: text

   CLOCK LAYERS lrp_part: FAIL, 106 trunk nets, shapes below M5: pin access 4598
     (M1 403, M2 1088, M3 1009, M4 813, V1 403, V2 378, V3 286, V4 218), other 675
     (M2 124, M3 112, M4 323, V2 22, V3 14, V4 80), longest other 3.573 um
     (clknet_0__08629_ on M3)
   CLOCK LAYERS lrp_top: FAIL, 87 trunk nets, shapes below M6: pin access 5888
     (...), other 1853 (M2 125, M3 107, M4 515, M5 768, V2 10, V3 30, V4 108,
     V5 190), longest other 2.016 um (clknet_8_1__f_clk on M2)

Most other shapes were not long wires. Clock-gate outputs ran on M2 and M3
to the root buffer of their subtree one or two rows away. Most stacks left
their cell by 0 to 20 nm, at its west or east edge. A buffer's input pin
lies 27 nm inside its west edge, and the router put the via to the trunk
layer on the nearest track of that layer, whose pad then overhung the
edge.

2 Changes and their effect
==========================

The table gives each change in the order it was tried, with the other
shapes of the partition's report after the final stage.

====  ========================================================  ========================  ================================
Run   Change                                                    Partition, other shapes   Outcome
====  ========================================================  ========================  ================================
x1    Trunk nets routed first, and kept to the trunk layers     740 (longest 0.237 um)    Long low wires gone; pads still
      away from their pins (the layout tool's per-net rules)                              overhang the cells' edges
x2    As x1, with vias kept inside M1 pins for every net        740                       Identical to x1; not kept
x3    Metal keep-outs on M2 to M4 at each tree cell's edges,    ECO failed, 773 router    The keep-out touched the power
      two free sites a side                                     markers                   rails and stood within spacing
                                                                                          of the pin's own pad
x4    Via keep-outs from 11 nm inside to 81 nm outside each     247, router markers 5     Stacks now escape up or down
      edge, metal keep-outs from 30 nm out, power nets exempt                             into the next row
x5    Via keep-outs above and below the cell, redrawn after     92; top 1,094             Escapes only past the keep-outs,
      the ECO's placement (an M3 keep-out there overflowed                                next to the M5 power straps
      global routes on 19 edges and was taken out)
x6    Tree cells moved 0.1 um clear of power straps on M3 up    41; top 41                Two top cells found no place
      to the lowest trunk layer, then locked while the rest                               within 60 sites
      is legalized
x7    No two tree cells within two sites in the same or the     32; top 31                Kept (commit 5b2f58e)
      next rows
x8    ECO: via keep-outs to 0.35 um around the four cells       did not converge          35 to 43 shorts on M2 after four
      left, their nets' wires removed and routed again                                    router passes; stopped
x9    As x8, with only the trunk nets routed again              did not converge          41 shorts after two passes;
                                                                                          stopped
====  ========================================================  ========================  ================================

Setup and hold in the flow's own final report stayed within a few
picoseconds of run 011 (partition +6.6 ps and +17.1 ps with x7). No global
route overflowed after repair, and every kept run ended with no router
marker.

3 What is left
==============

With x7 in both levels' flows (commit 5b2f58e), the report gives the lines
below.

.. code-block:: text

   CLOCK LAYERS lrp_part: FAIL, 106 trunk nets, shapes below M5: pin access 6292
     (M1 403, M2 1209, M3 1550, M4 1526, V1 403, V2 403, V3 399, V4 399), other 32
     (M3 8, M4 16, V3 4, V4 4), longest other 0.213 um (clknet_4_2__f_clk on M3)
   CLOCK LAYERS lrp_top: FAIL, 88 trunk nets, shapes below M6: pin access 8171
     (...), other 31 (M3 2, M4 7, M5 15, V3 1, V4 2, V5 4), longest other
     0.196 um (clknet_6_0_0_clk on M5)

In the partition, four via stacks onto leaf-buffer inputs leave their
row. In each, the cell's own output net runs on M4 and M5 over the input
pin, so the nearest free M5 track inside the outline is within the trunk
rule's spacing, and the router drops the stack in the next row. At the top
the rest are the two clock ports, whose pins lie on M5 and M4, below the
trunk layers, and two cells that the strap clearance found no place for.
The clock ports now move onto the lowest trunk layer across their edge
(M7 for ``clk``, M6 for ``reg_clk``), and the search for a clear place
reaches 200 sites and three rows; run 014 gives the result.

The report was seen to fail on a bad input: with the six M5 segments of
the partition's ``clknet_0_clk`` moved to M4 in a copy of the final DEF,
it reported 36 other shapes, the longest 85.1 um on M4 on that net.

4 Not run
=========

The ECO of x8 and x9 was not tried with fewer keep-outs or with the
offending cells moved by a site. The cells' own output nets could be kept
off the input pin's tracks, which no change above does.
