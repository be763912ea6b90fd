..
   ===========================================================================
   029-release-1.3.rst
   Release 1.3 on run 028's layouts: release bars and hand-off
   ===========================================================================

===========================================================
Run 029: release 1.3 at the release bars, and its hand-off
===========================================================

Release 1.3 is the design of commit 5d30e85, laid out and signed off at
both speed grades by ``make signoff`` in run 028. In the same clean
clone, the sign-off command ran whole on each of the four configurations
with ``--release``, one at a time, each with its own output folder
(``build/signoff/release/<config>``), and ``make handoff`` collected the
hand-off set.

1 Release runs
==============

The first release run shared the machine with the own checks at the end
of ``make signoff`` and ran at eight threads; the others ran alone at
fourteen.

=============  =====  ========================================  ================  ===========
Config         Grade  Verdict                                   Record check      Time
=============  =====  ========================================  ================  ===========
lrp_part_1125  888    SIGNOFF PASS, 29 checks                   16 of 16 items    24 min 31 s
lrp_top_1125   888    SIGNOFF PASS, 30 checks                   17 of 17 items    37 min 36 s
lrp_part       941    SIGNOFF PASS, 29 checks                   16 of 16 items    18 min 3 s
lrp_top        941    SIGNOFF PASS, 30 checks                   17 of 17 items    45 min 4 s
=============  =====  ========================================  ================  ===========

The runs went in the order above, the 1.125 GHz grade first. The record
check found the figures that run 028 had recorded in ``runs/signoff.csv``,
and every figure of each release run equals that of the configuration's
run in run 028. Nothing stood open: ``signoff/pending`` is empty, and no
check failed or was left out.

2 Hand-off
==========

``make handoff`` passed at commit d62952c, which records run 028 and
changes run records and documents only (no flow input differs from
5d30e85), in 29 s: 28 files of 221 MB and ``MANIFEST.csv``. The set holds
each level's GDS, LEF, netlist, SPEF and Liberty views at SS, TT and FF
once, the SDC of ``func`` and ``shift`` at each grade
(``<level>_<mode>_1062.sdc`` and ``<level>_<mode>_1125.sdc``), and the
report of the whole sign-off run of each configuration
(``<level>_1062_signoff.json`` and ``<level>_1125_signoff.json``), from
run 028. Every report matched the commit's files (31 inputs in the
partition, 36 at the top), both grades of a level read the same layout
files, and each top run was judged with the partition's run of its own
grade. The manifest notes the clock-layer verdicts as ``lrp_part PASS,
lrp_top PASS``. ``signoff/pending`` is empty.
