..
   ===========================================================================
   035-make-signoff-1.5.rst
   make signoff of release 1.5 after the top's clock driver ECO
   ===========================================================================

==========================================================================
Run 035: ``make signoff`` of release 1.5 after the top's clock driver ECO
==========================================================================

Run 034 signed off all four configurations of release 1.5 and failed one
own check: the clock transition at SS read 60.8 ps, against at most
60 ps, at the input of the top's leaf buffer ``clkbuf_leaf_0__07138_``,
87 um from its ``BUFx16f`` driver on the M6/M7 trunk. Commit 876f6d2
mends it in the flow, and this run is ``make signoff`` of that commit.

1 Mend
======

The tree stage's step that gives a slow clock net above the leaves the
strong driver (``CLOCK_STRONG_SLEW``) runs on estimated wires, and is off
at the top, where it cost the event-bus landing its hold at FF (run 031).
The timing ECO on the routed database (``flow/eco.tcl``) now times every
trunk net on its extracted wires, and gives a ``BUF`` driver whose
slowest load reads over ``ECO_CLOCK_SLEW`` at SS the strong cell
(``CLOCK_STRONG_CELL``, ``BUFx24_ASAP7_75t_R`` at the top). A swap stands
only while hold at FF stays at its floor and setup at SS at its margin,
or as good as before where that was less; the ECO then legalizes the
resized cell and routes its nets again, as for its other repairs.
``ECO_CLOCK_SLEW`` is 56 ps at the top, which leaves room for the flat
check's session, and 0 (off) in the partition, whose worst clock pin
reads 49.1 ps.

A trial build of commit 876f6d2's flow at four threads from an empty build
folder changed one net at the top, the failing one, and the own clock
check then passed at both grades (57.7 ps). The partition's ECO changed
no clock driver.

The ECO's log of this run:

.. code-block:: text

   ECO clock: clkbuf_2_0__f__07138_ drives clknet_2_0__f__07138_, slowest load 60.8 ps,
     BUFx16f_ASAP7_75t_R to BUFx24_ASAP7_75t_R: 57.1 ps, hold at FF 10.3 ps, setup at SS -4.6 ps, kept
   ECO clock drivers: 1 swapped on trunk nets over 56.0 ps

The top's ECO summary: setup at SS -4.6 ps before and +9.9 ps after, hold
at FF +10.3 and +10.4 ps, 134 cells added, 285 resized, 754 nets routed
again, no router marker and no antenna violation. The partition's: setup
-0.8 and +5.8 ps, hold +9.1 and +9.1 ps, as in run 034.

2 Run
=====

``make signoff THREADS=14`` ran at commit 876f6d2 in a clean clone with
an empty build folder. It built both levels from the RTL to GDS and views
once, ran the sign-off command whole with ``--record`` on ``lrp_part``,
``lrp_part_1125``, ``lrp_top`` and ``lrp_top_1125``, then the four-state
run, the own checks at both grades and the 1,025-column review case. It
took 1 h 11 min 51 s, the largest process held 10.2 GB, and it ended
with **exit status 0**.

=============  =====  ========================================
Config         Grade  Verdict
=============  =====  ========================================
lrp_part       941    SIGNOFF PASS, 28 checks
lrp_part_1125  888    SIGNOFF PASS, 28 checks
lrp_top        941    SIGNOFF PASS, 29 checks
lrp_top_1125   888    SIGNOFF PASS, 29 checks
Own checks     both   CHECKS: PASS; four-state run PASS; wrap
                      case PASS
=============  =====  ========================================

Excerpt of the run's log:

.. code-block:: text

   SIGNOFF PASS lrp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lrp_part_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lrp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lrp_top_1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   bench-4state: PASS
   CLOCK 1062 clk transition:                    PASS, 57.7 ps (at most 60 ps), 42197 pins (40 memory clock pins), worst clkbuf_leaf_0__07138_/A
   CLOCK 1125 clk transition:                    PASS, 57.7 ps (at most 60 ps), 42197 pins (40 memory clock pins), worst clkbuf_leaf_0__07138_/A
   CHECKS: PASS
   bench-review-wrap: 1 run on the settings bench, 0 unexpected

3 Sign-off figures
==================

From the sign-off command's reports of this run (``report.json`` of each
configuration); run 034's figures in brackets where they differ. The
partition's layout and figures equal run 034's.

Slack in ps, worst over the path groups, func mode:

=============  =============  ===============  ===============  =============  =============  =============
Config         Setup SS       Setup TT         Setup FF         Hold SS        Hold TT        Hold FF
=============  =============  ===============  ===============  =============  =============  =============
lrp_part       +55.1          +183.1           +228.1           +38.8          +27.9          +8.0
lrp_part_1125  +2.1           +130.1           +175.1           +38.8          +27.9          +8.0
lrp_top        +28.6 (+27.9)  +134.4 (+136.5)  +173.2 (+173.1)  +25.4 (+24.5)  +22.9 (+24.8)  +10.3 (+10.1)
lrp_top_1125   +9.6 (+8.9)    +115.4 (+117.5)  +154.2 (+154.1)  +25.4 (+24.5)  +22.9 (+24.8)  +10.3 (+10.1)
=============  =============  ===============  ===============  =============  =============  =============

Shift mode setup at SS: partition +4,688.0 ps, top +429.1 ps (941) and
+376.1 ps (888); shift hold equals func hold at each corner.

Other figures: partition 26,272 cells after synthesis, 38,386 placed,
5,950.5 um2 of cells, 36.67 mW (941) and 38.79 mW (888), static drop
0.526% and 0.540% (VDD, VSS) at 941 ps and 0.557% and 0.572% at 888 ps;
top 18,205 cells after synthesis, 29,623 placed (29,596), 4,575.0 um2
(4,572.7), 169.1 mW and 178.8 mW for the block, drop 0.585% and 0.620%
at 941 ps and 0.619% and 0.657% at 888 ps. Clock transition at the
registers' clock pins at TT: 37.4 ps (partition), 28.6 ps (top). Data
transition: 79.0 ps (partition), 106.3 ps (top), against 120 ps.
Coverage: partition 100% lines and 99.2% branches, top 99.3% and 99.1%.
Mutants: partition 29 of 30 and 20 of 20, top 29 of 30 and 19 of 20.
DRC 0 and router violations 0 at both levels.

4 Own checks
============

- Flat timing at both grades: PASS. Setup at SS +28.6 ps (941) and
  +9.6 ps (888), hold +25.4 ps at SS and +10.3 ps at FF, shift setup
  +429.1 ps and +376.1 ps, equal to the top's sign-off.
- Clocks at both grades: PASS, 22 items each. Clock transition at SS
  57.7 ps at the top (``clkbuf_leaf_0__07138_/A``; 60.8 ps in run 034),
  49.1 ps in the partitions, ``reg_clk`` 45.3 ps. Partition skew 51.0 ps,
  insertion from the pin 243.5 ps at most and to the pins 204.4 to
  222.2 ps, skew across the levels 84.5 ps (81.5 ps) against 100 ps,
  insertion to every register 481.0 ps (478.1 ps) against 595 ps, port
  windows 26.7 ps (partitions) and 23.1 ps (top) against 47 ps and 44 ps.
- Clock-trunk layers: PASS at both levels, 119 trunk nets in the
  partition and 112 at the top, no shape below the trunk layers outside
  pin access (7,379 and 9,206 pin-access shapes).
- SLVT share 4.3% and 7.6%, geometry (placed utilization 52.04%, aspect
  1.301, widest channel 11.898 um) and scan shift (28 and 137 chains):
  PASS.

5 Not run
=========

The release bars and ``make handoff`` were not run. ``make pictures``
ran on this run's layouts, and the committed pictures are from it.
