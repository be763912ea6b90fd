..
   ===========================================================================
   003-top-landing.rst
   Landing control per partition at the top
   ===========================================================================

=======================================
Run 003: landing control per partition
=======================================

Run 002 showed the landing control and the reset fanning out across the
die. Each partition's 64 lanes now have their own queue and their own
copies of the landing control, each copy driving only its lanes, and each
block and partition gets its own reset flop (commit c6abf6d). The
``ev_*`` inputs still land in flops at their pins, and ``ev_ready`` still
comes from a flop.

Old and new RTL were placed with the same flow and measured after slew
repair on the globally placed design, as the table below shows.

=================  ========  ========
Figure             Before    After
=================  ========  ========
WNS (ps)           -784.9    -506.2
TNS (ns)           -372.4    -33.2
Failing endpoints  1,348     264
Top cells / flops  20,067 /  20,350 /
                   7,347     7,406
=================  ========  ========

The bench passes all twelve runs, with the same event period. The worst
endpoints left are the scorer's range-slope product (-506 ps), the write
data of the north-strip ring memories (-439 ps), the per-partition
landing copies loaded from deep next-state logic (-377 ps) and the
predictor's window select (-247 ps). They are the next RTL round.
