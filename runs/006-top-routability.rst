..
   ===========================================================================
   006-top-routability.rst
   Top global-route overflow and the north strip
   ===========================================================================

============================================
Run 006: top routability and scan_en trees
============================================

After the clock tree, the top's global route ended with overflow on
3,372 gcell edges (commit 76d7eee), all between x = 240 and 340 um in the
north strip and at the mouth of the middle channel, with up to 30 tracks
used on edges that hold 21. The partitions block M2 to M6, so every
horizontal top wire runs in a strip, and the north strip carries the
partitions' ``cand_``, ``win_`` and ``cfg_`` buses over the ring memories,
which block M1 to M4. The same run showed the top at -294 ps after the
tree, mostly on ``scan_en``, which the repair had buffered as a chain of
15 to 16 levels.

Each change below was judged at global route.

======================================================  ================
Change                                                  Overflowed edges
======================================================  ================
North strip 20.25 um, as planned                        3,364
North strip 27.00 um                                    23
North strip 28.35 um                                    2 to 13
Ring memories moved to the strip's north edge, lighter  1 to 3
layer adjustments
Top placement density 0.60 to 0.45                      none
======================================================  ================

``scan_en`` now gets a four-level tree built by location right after
stitching, and each SRAM clock pin its own leaf buffer. With these
(commit ca5061e) both levels route with no overflow and no router
markers. The flow's figures at the final stage were a worst setup slack
at SS of +7.8 ps in the partition and 0 at the top, and a worst hold
slack at FF of +2.8 ps and +2.9 ps. The top's die grew from 571 x 197 um
to 564 x 203 um with the wider north strip and the partition resized to
52% utilization.
