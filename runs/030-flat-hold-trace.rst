..
   ===========================================================================
   030-flat-hold-trace.rst
   Flat hold on the event bus traced against the top's sign-off
   ===========================================================================

=====================================================
Run 030: flat hold on the event bus against the top's
=====================================================

Run 028 left the project's flat timing at +4.6 ps of hold at SS in
``func`` and +1.4 ps in ``shift``, where the top's sign-off reads
+20.6 ps. Both bind on ``ev_data[72]`` into
``u_ev_land.land_data[72]$_DFF_P_``. This run times that one path in
both sessions on release 1.3's build (commit 5d30e85, layouts of run
028), mends the flat check where it read something other than the top's
constraints, and runs the check again at both grades. No layout was
changed.

1 The path in both sessions
===========================

The flat session was rerun as ``scripts/flat_design.tcl`` loaded it in
release 1.3, and the top's sign-off session was rerun from its own
script outside the repository, each with ``report_checks -path_delay min
-format full_clock_expanded -fields {slew cap input_pins} -digits 4``.
The timer has no ``report_timing_derate``, so the derates were read from
``write_sdc`` of each session. The rerun top session gave +20.6177 ps,
as its sign-off report. The terms of the path at 941 ps, ``func``, SS,
are compared below, in ps.

==============================  =====================================  =====================================
Term                            Flat check, release 1.3                Top's sign-off
==============================  =====================================  =====================================
Clock source latency            0                                      0
Reference register of ``ev_``   ``u_part3/g_peaks[0].u_peaks.``        ``u_collect.g_bank[1].entries[9][17]``
                                ``peak_int[2]`` (inside a partition)   (top)
Reference arrival, early        352.62                                 381.47
Input delay, ``-min``           0                                      0
Port and hold buffers to D      112.62 (4 buffers, 1.0 at the port)    112.74 (same cells and loads)
Capture clock, late             440.21 (12 levels, same cells)         452.97
Uncertainty                     10.0                                   10.0
CRPR                            0                                      0
Library hold                    10.43 (clock slew 30.8)                10.62 (clock slew 31.4)
Derates                         0.95 early; 1.113 and 1.05 late        same
Liberty                         kit's files                            kit's, clock-gate arcs mended
Parasitics                      check's SPEF, cuts at 0 ohm            SPEF with the kit's cut resistances
Slack                           +4.61                                  +20.62
==============================  =====================================  =====================================

Two terms differ, and both come from the flat check's own inputs:

* The reference register. The top's budgets count from the register
  nearest the mean clock arrival of the top's own registers, each
  partition being a macro. The flat netlist holds the four partitions'
  registers too, so the flat session's mean fell to 394.0 ps (427.3 ps at
  the top) and its nearest register lay inside ``u_part3``. On the
  check's old SPEF the top's reference register arrives at 371.39 ps
  (read in a top-level session), so the choice of register moved the
  launch by 18.8 ps. The remaining 10.1 ps of the launch is the next
  term.
* The cut resistances. The technology LEF gives no via a resistance, and
  the check's extraction took them at 0 ohm. The top's sign-off gives
  each cut the kit's own value (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
  8.2 on V6 and V7, 6.3 on V8). The resistance of the capture leaf net
  was 1,066 ohm in the check's SPEF and 2,465 ohm in the sign-off's. The
  lighter clock wires brought the early reference 10.1 ps and the late
  capture 12.8 ps forward.

In sum, +18.8 + 10.1 - 12.8 + 0.1 (data wires) - 0.2 (library hold) =
+16.0 ps. At 888 ps the path reads the same in both sessions, because
hold does not depend on the period. In ``shift`` the flat session took
another reference register (early arrival 349.4 ps) and read +1.4 ps,
with the same capture term. The check also read the kit's sequential
libraries, whose clock gates give the falling CLK to GCLK arc a
condition. In ``shift`` every gate is held open, and the timer then
disables the default arc too (the reason the sign-off command mends
these files), so the mean clock arrival moves. On
the kit's files the top-level session chose ``u_predict.win_data[53]`` at
SS and ``u_ev_land.bus[5]`` at FF in ``shift``, where the top's
sign-off chose the ``func`` registers.

2 Changes to the check
======================

* ``scripts/extract_spef.tcl`` gives each cut layer the kit's
  resistance from its RC script before extraction, and fails without
  one. Both SPEFs are now equal to the sign-off extraction's, line by
  line below the header. A SPEF older than the script is extracted
  again.
* ``scripts/flat_constraints.tcl`` reads the top's routed DEF and SPEF
  with the partition's Liberty view of the corner, reads the mode's SDC
  as the top's sign-off does, and writes the constraints as resolved
  (``lrp_top_<grade>_<mode>_<corner>.sdc`` in the check folder). The flat
  sessions and the clock report read that file. In all eight sessions
  (two grades, two modes, SS and FF) the file holds the same 2,850 or
  2,851 commands as the sign-off's ``effective.sdc``, once the units are
  scaled, reference registers included.
* ``scripts/checks.mk`` makes copies of the kit's sequential libraries
  without the clock-gate condition and gives them to every flat session.
  The copy equals the one the sign-off command reads.

3 Readings
==========

The flat check was run with ``make check-flat-timing`` one grade at a
time, on release 1.3's build, with its output outside the build. The
worst slacks in ps are given below, with the top's sign-off of run 028
and the flat check of run 028.

=========================  =============  =============  =============  =============  =============  =============
Session                    941, flat 030  941, top 028   941, flat 028  888, flat 030  888, top 028   888, flat 028
=========================  =============  =============  =============  =============  =============  =============
Setup, ``func``, SS        +25.6          +25.6          +52.8          +6.6           +6.6           +33.8
Hold, ``func``, SS         +20.6          +20.6          +4.6           +20.6          +20.6          +4.6
Hold, ``func``, FF         +5.8           +5.8           +13.1          +5.8           +5.8           +13.1
Setup, ``shift``, SS       +409.6         +409.6         +454.5         +356.6         +356.6         +401.5
Hold, ``shift``, SS        +20.6          +20.6          +1.4           +20.6          +20.6          +1.4
Hold, ``shift``, FF        +5.8           +5.8           +10.5          +5.8           +5.8           +10.5
=========================  =============  =============  =============  =============  =============  =============

The flat check and the top's sign-off now agree to 0.1 ps in every
session, so no path through the partitions is worse flat than the top
reads it with the partition's views, and the layout needs no repair. The
old flat setup at SS was 27.2 ps optimistic at both grades, on the same
event-bus inputs (``ev_data[42]`` at 941 ps). There the late arrival of
the old reference register, 435.4 ps against 473.1 ps, started the
outside budget earlier.

4 Clock report
==============

The clock report reads the same SPEFs and constraints, so it was run
again at both grades with ``make check-clocks``. Its figures moved with
the via resistances, and one item now fails at both grades:

.. code-block:: text

   CLOCK 1062 clk transition:                    FAIL, 63.3 ps (at most 60 ps), 42161 pins (40 memory clock pins), worst u_part1/g_row[7].u_row.u_sram.u_clock_gate.u_icg/CLK
   CLOCK 1062: FAIL, 1 of 22 items at a clk period of 941 ps (port window 47 ps)

==================================  ========  ========
Item, 941 ps                        Run 028   Run 030
==================================  ========  ========
Skew inside a partition             48.7      48.8
Insertion inside a partition, max   235.4     241.7
Insertion to a partition pin, max   225.5     232.3
Skew across the levels              72.0      75.3
Insertion to every register         470.0     486.2
Partition port window               25.1      25.2
Top port window                     23.7      24.9
``clk`` transition, every pin, SS   58.3      63.3
==================================  ========  ========

Here the layout is thinner than run 028 showed. The net into the clock
gate of ``g_row[7]``'s memory in the partition must be made at least
3.3 ps faster at SS, in the partition's flow. The sign-off command holds
its 60 ps at the registers' clock pins at TT and still passes.

5 Failing inputs
================

The corrected check was run once on a constraint file whose hold
uncertainty on ``clk`` was raised from 10 to 40 ps, and once with the
top's SPEF named at a path that does not exist. Both sessions exited 1:

.. code-block:: text

   FLAT 1062 func ss setup: PASS, worst slack 25.6 ps, total 0.0 ps over 0 endpoints, grade period 941 ps
   FLAT 1062 func ss hold: FAIL, worst slack -9.4 ps, total -378.3 ps over 162 endpoints, grade period 941 ps
   FLAT 1062 func ss: FAIL, missing input .../no_such.spef

A draft of the make target, which left the libraries out of the
sessions' environment, failed as well. All four sessions stopped, and
the target ended before any flat session:

.. code-block:: text

   FLAT 1062 func ss constraints: FAIL, nothing written, see .../flat_constraints_1062_func_ss.log

6 Not checked
=============

The flat check was not run through ``make checks`` as a whole, and
``make ci`` was not run. Nothing was laid out, and no sign-off run was
started.
