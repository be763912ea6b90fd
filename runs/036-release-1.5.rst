..
   ===========================================================================
   036-release-1.5.rst
   Release 1.5 on run 035's layouts: release bars and hand-off
   ===========================================================================

=========================================================
Run 036: release 1.5 at the release bars, and its hand-off
=========================================================

Release 1.5 is the design of commit 876f6d2, laid out and signed off at
both speed grades by ``make signoff`` in run 035. This run took a clean
clone of commit 5955b35, which changes run records and documents only
(``git diff --name-only 876f6d2 5955b35`` lists ``README.md``, four files
under ``doc/`` and five under ``runs/``, no flow, constraint, RTL, bench
or configuration file), and gave it run 035's build folder.
``make flow THREADS=4`` then found every stamped stage current; it
streamed both GDS files again, as that rule goes by file dates and the
clone's files are newer, and each GDS came out byte for byte the file
that run 035's reports hashed (SHA-256 ``e524989d...`` for the
partition, ``5dc62fc1...`` for the top). The sign-off command then ran
whole on each of the four configurations with ``--release``, one at a
time, each with its own output folder (``build/signoff/release/<config>``),
and ``make handoff`` collected the hand-off set.

1 Release runs
==============

Each run ran alone on the machine at fourteen threads, in the order
below, the 1.125 GHz grade first.

=============  =====  ========================================  ================  ===========  =======
Config         Grade  Verdict                                   Record check      Time         Memory
=============  =====  ========================================  ================  ===========  =======
lrp_part_1125  888    SIGNOFF PASS, 29 checks                   16 of 16 items    8 min 47 s   5.5 GB
lrp_top_1125   888    SIGNOFF PASS, 30 checks                   17 of 17 items    18 min 37 s  10.0 GB
lrp_part       941    SIGNOFF PASS, 29 checks                   16 of 16 items    7 min 19 s   5.3 GB
lrp_top        941    SIGNOFF PASS, 30 checks                   17 of 17 items    16 min 7 s   10.4 GB
=============  =====  ========================================  ================  ===========  =======

Memory is the largest resident set of the run (``/usr/bin/time -v``). The
extra check of a release run against a whole run is ``goals``, which
passed (one item in the partition, two at the top). The command found
the figures that run 035 recorded in ``runs/signoff.csv``; every figure
of each release run that the file holds equals run 035's to the digits
the file keeps (setup at SS +55.1 / +2.1 ps in the partition and
+28.6 / +9.6 ps at the top, hold at FF +8.0 and +10.3 ps, power 36.67 /
38.79 mW and 169.06 / 178.81 mW, cell area 5,950.5 and 4,575.0 um2).
Nothing stood open: ``signoff/pending`` is empty, and no check failed or
was left out. Each top run read the partition's whole run of its own
grade from run 035 (``levels``, one item, PASS).

The notes that the command printed are those of run 035's whole runs,
among them: the memories' timing views are typical only, so paths that
touch them and the power and drop figures are estimates; the kit has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins and
no device was extracted; the DRC deck leaves out 17 rules at the top and
12 in the partition that the kit's stock blocks break too; the top's
equivalence check rests 4 of its 20,471 compare points
(``u_score.q_ks_raw[0..2]`` and one more) on 20,000 random cycles rather
than a proof; and the surviving mutants are the partition's draw 0 and
the top's draws 4 and 101, as listed in the README.

2 Hand-off
==========

``make handoff`` passed at commit 5955b35 in 8 s: ``HANDOFF: PASS, 28
files of commit 5955b355686a in build/handoff (whole sign-off runs)``,
256,686,251 bytes with ``MANIFEST.csv``. The set holds each level's GDS,
LEF, netlist, SPEF and Liberty views at SS, TT and FF once, the SDC of
``func`` and ``shift`` at each grade (``<level>_<mode>_1062.sdc`` and
``<level>_<mode>_1125.sdc``), the timing set-up that the SDC files
source, the clock-layer report, and the report of the whole sign-off run
of each configuration from run 035 (``<level>_1062_signoff.json`` and
``<level>_1125_signoff.json``). Every report matched the commit's files
(31 inputs in the partition, 36 at the top), both grades of a level read
the same layout files, and each top run was judged with the partition's
run of its own grade. The clock-layer check ran again on the routed
layouts and reads (lines shortened at ``(...)``):

.. code-block:: text

   CLOCK LAYERS lrp_part: PASS, 119 trunk nets, shapes below M5: pin access 7379 (...), other 0 (none), 0 unrouted, 0 unplaced cells
   CLOCK LAYERS lrp_top: PASS, 112 trunk nets, shapes below M6: pin access 9206 (...), other 0 (none), 0 unrouted, 0 unplaced cells

The manifest notes the clock-layer verdicts as ``lrp_part PASS, lrp_top
PASS``.

3 Not run
=========

No layout, bench or own check ran in this run beyond the clock-layer
check of the hand-off: the own checks, the four-state run and the wrap
case are run 035's, on the same layouts and inputs. The open items of
the README stand as they were.
