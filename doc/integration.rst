..
   ===========================================================================
   integration.rst
   Notes for integrating lrp_top into the SoC
   ===========================================================================

=================================
Kankakee-LRP integration notes
=================================

Kankakee-LRP is delivered as one hard macro, ``lrp_top``, which holds four
instances of the hardened partition ``lrp_part``. These notes give what
the SoC must provide around it. Ports, transfers and registers are
specified in the interface specification, and the processing in the
specification.

1 Views
=======

``make flow`` builds every view below from a clean checkout, in the
``final`` and ``views`` stages of each level.

===========  ===========================================  ==========================================
View         lrp_part                                     lrp_top
===========  ===========================================  ==========================================
Layout       ``final/final.gds``                          ``final/final.gds``
Abstract     ``views/lrp_part.lef``                       ``views/lrp_top.lef``
Timing       ``views/lrp_part_{ss,tt,ff}.lib``            ``views/lrp_top_{ss,tt,ff}.lib``
Netlist      ``views/lrp_part.v``                         ``views/lrp_top.v``
Parasitics   ``views/lrp_part.spef``                      ``views/lrp_top.spef``
Constraints  ``views/lrp_part_{func,shift}.sdc``          ``views/lrp_top_{func,shift}.sdc``
===========  ===========================================  ==========================================

Paths are below ``build/<level>/``. Each Liberty view is written in a
session with its corner alone, from constraints without the clock port's
driving cell, so a view's clock-to-output times are its own corner's.
The SPEF comes from the one set of extraction rules that the kit gives,
and serves every corner. Each mode's SDC is the mode's source file in
``constraints/`` as the timer reads it on the routed netlist, written in
a session of its own.

2 Clocks and resets
===================

``clk`` must be 1.0625 GHz or slower in functional mode and ``reg_clk``
100 MHz or slower, with no phase relation between them. Both run at
10 MHz to 100 MHz in scan shift. ``clk`` enters at the middle of the south
edge and ``reg_clk`` on the west edge.

``rst_n`` and ``reg_rst_n`` may be asserted and released at any time,
independently, and are synchronized inside. Each must be held low for at
least four cycles of its own clock, with that clock running, for the
reset to take effect. The SoC's DMA should restart its prior-record
stream at column 0 of the next frame after ``rst_n``.

3 Port timing
=============

The budgets below are the time outside the macro, counted from the mean
clock arrival at the macro's registers. Every input lands in a flop and
every output comes from a flop.

====================  ===========  ============
Ports                 Clock        Outside (ps)
====================  ===========  ============
``ev_*``              ``clk``      612
``dmi_*``, ``dmo_*``  ``clk``      425
``pt_*``              ``clk``      375
``reg_*``             ``reg_clk``  5,000
====================  ===========  ============

The event-bus pins lie under each partition in lane order, so the
histogrammer outputs for rows 8p to 8p+7 should be routed to the pins
under ``u_part<p>``.

4 Scan
======

``scan_en`` high shifts every chain and forces every clock gate on. The
137 chains hold at most 300 flops each, on one clock each. ``scan_in`` and
``scan_out`` bits 0 to 111 are the partitions' chains, 28 for each
partition, and their pins lie under that partition on the south edge.
Bits 112 to 135 are the top's ``clk`` chains and bit 136 its ``reg_clk``
chain, on the east edge. ``scan_en`` must be low in functional mode.

5 Power
=======

The macro's supplies are ``VDD`` and ``VSS`` on an M8 and M9 mesh over the
whole die. The static drop budget of 2% per rail is shared as 0.8% inside
each partition and 1.2% at the top, at 2.5 mW per 256x64 and 0.8 mW per
32x46 memory. The top's static drop was computed with every M9 strap fed
along its whole length, 52 straps a net at a 10.8 um pitch, so the SoC's
grid should feed the M9 straps with bumps or straps no further apart than
that.
