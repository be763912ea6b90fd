..
   ===========================================================================
   021-trunk-mirror.rst
   The trunk ECO's mirror try, and the top's overflow that it led to
   ===========================================================================

======================================================
Run 021: the trunk ECO's mirror try stops the top flow
======================================================

``make signoff`` ran in a clean clone of commit 24c01c2, whose trunk ECO
stage also tries each cell mirrored (run 020, section 1). The partition
was laid out as in run 020 up to the ECO, and the stage mended all 8 cells
with stray trunk shapes, ``clkbuf_leaf_51_clk`` by mirroring it in place:

==========================  ======  ==========  ======  ==========  ==========
Cell                        Orient  Sites       Strays  Violations  Result
==========================  ======  ==========  ======  ==========  ==========
``clkbuf_leaf_51_clk``      R0      0           8       0           taken back
``clkbuf_leaf_51_clk``      R0      +-1, +-2    8       0           taken back
``clkbuf_leaf_51_clk``      MY      0           0       0           kept
==========================  ======  ==========  ======  ==========  ==========

The stage's own timing was setup +17.7 ps at SS and hold +16.3 ps at FF,
with no router marker, antenna fault or wiring fault.

The partition's views changed with its rerouted nets, so the top was laid
out again. Its hold repair after the tree found 413 endpoints short by up
to 1.5 ps and inserted 1,672 buffers. The incremental global route then
left one gcell edge (341.43 to 342.00, 175.56 to 176.13, horizontal) one
track over its adjusted capacity, though with free tracks in it, and the
flow's rule that no stage may route in detail with overflow stopped the
run after 5 min 36 s.

With four hours left for the sign-off, release and hand-off runs, a
change to the top's routing margin and a second ``make signoff`` did not
fit. The mirror try was reverted (commit e35f9aa), so that the flow at
the head of the repository builds the layouts of run 020 again, and
release 1.2 is run 020's layouts with the partition's one trunk stack
listed as open. The try stays recorded here for a later release, together
with the top's overflow it led to.
