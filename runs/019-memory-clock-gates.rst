..
   ===========================================================================
   019-memory-clock-gates.rst
   First layouts with the memories' clock gates
   ===========================================================================

=====================================================
Run 019: first layouts with the memories' clock gates
=====================================================

This run takes candidate 1 of run 018: each SRAM wrapper clocks its memory
through ``lrp_clock_gate``, enabled by the memory's ``ce`` and forced on by
``scan_en`` (commit f9fd7d4). It laid both levels out in the working build
folder, ran the sign-off command with ``--only slack,electrical`` at both
levels and ``--only power,ir`` at the partition, read the change in an
independent review, and proved each level's routed netlist equal to
release 1.1's RTL. Its layouts come from the flow inputs of commit 57d6c4f;
the committed RTL differs from them by comments only, and synthesis gave
the same netlist (equal hashes).

1 Clock tree stage
==================

The first layout stopped at the tree stage: ``no leaf of clk for
g_row[0].u_row.u_sram.u_mem``. With the gates taken off the net as the
memories' clock pins had been, the stage looked for a leaf within 10 ps of
the mean arrival of all leaves (209.5 ps) whose root is ``clk``. The free
leaves arrived at 192 to 199 ps and the leaves behind the row and peak
gates at 199 to 229 ps, so no free leaf lay near the mean. In run 017 the
mean (219.1 ps) had fallen among the free leaves by chance.

The stage now takes the median of the leaves under the memory's own root
(195.5 ps here), and hangs each memory's gate, sized as a leaf buffer
(``ICGx4``, SLVT in the partition, RVT at the top), on the parent net of
the nearest such leaf, beside the memory's clock pin. The gate replaces
the leaf buffer ``clkbuf_memory_N`` of earlier releases. The partition's
memories then joined leaves at 192.2 to 199.3 ps (the gates 4.2 to 45.9
um away from them), and the top's at 415.2 to 418.5 ps against a median of
417.6 ps.

2 Timing and electrical checks
==============================

Worst slack by mode and corner, in ps, from the sign-off command with
``--only slack,electrical`` on these layouts, against run 017:

=====  ======  ====================  ===============  ================  ================
Mode   Corner  Part setup            Part hold        Top setup         Top hold
=====  ======  ====================  ===============  ================  ================
func   SS      +18.6 (+8.7)          +45.1 (+48.4)    +11.9 (+3.3)      +31.3 (+21.8)
func   TT      +166.5 (+161.9)       +30.9 (+31.5)    +124.2 (+120.0)   +28.6 (+26.1)
func   FF      +230.0 (+223.1)       +17.0 (+16.9)    +160.7 (+161.4)   +15.0 (+13.7)
shift  SS      +4,695.6 (+4,640.0)   +45.1 (+48.4)    +420.6 (+417.9)   +31.3 (+21.8)
shift  TT      +4,800.0 (+4,760.8)   +30.9 (+31.5)    +585.5 (+582.3)   +28.6 (+26.1)
shift  FF      +4,844.2 (+4,819.0)   +17.0 (+16.9)    +661.5 (+659.6)   +15.0 (+13.7)
=====  ======  ====================  ===============  ================  ================

Every electrical item passed at both levels. The memories' setup paths
keep 0.4 ns or more at SS, as before: the gate's enable is ``sram_ce``,
one register in the partition, and a decode of ``clk`` registers at the
top.

The partition has 42,471 cells and 6,087 um2 of standard cells (run 017:
43,312 and 6,155), 7,446 hold buffers (7,812). The top has 39,584 cells
and 4,937 um2 (38,578 and 4,819), with about 1,040 more hold buffers. The
top was laid out on the partition's new views: the partition's tree came
out 10 to 15 ps faster at the tree stage (192.4 to 230.6 ps against 207.8
to 242.4 ps), and the top's hold repair added buffers mostly in front of
``u_collect``, whose registers take the partitions' candidate outputs.

3 Power and drop of the partition
=================================

``--only power,ir`` on the partition, against run 017, by group (mW, TT,
``test=workload``; tables from ``make power-report``):

======================  ========  ========
Group                   Run 017   Run 019
======================  ========  ========
Clock tree              2.544     2.598
Registers               5.138     5.054
Combinational           1.181     1.172
Memories, Liberty       24.027    8.012
Memories, fixed figure  20.000    20.000
All                     52.891    36.836
======================  ========  ========

Each memory's clock pin now toggles on 30.2% of the cycles, as its ``ce``,
and its Liberty figure fell from 3.003 to 1.002 mW: the saving of 16.0
mW that run 018 predicted. The eight gates add 0.054 mW to the clock
tree. The static drop fell from 0.76% to 0.50% on VDD and from 0.75% to
0.53% on VSS (limit 0.8%).

4 Equivalence against release 1.1
=================================

The first comparison of the partition's routed netlist with release
1.1's RTL, as it stands, ended NOT-EQUIVALENT at its first difference,
``g_row[0].u_row.u_sram.u_mem.clk``, with the new gate as the suspect. The
checker stops at the first difference, and its sweep that lists every
open point wants registers paired one to one, which the gates' latches
prevent. The memories' clock pins are meant to differ, so the comparison
now folds each memory and its gate into one box of the wrapper, with the
wrapper's ports of release 1.1 (``scripts/fold_memory_gates.py``). The
script checks that the gate's output drives the memory's clock alone and
that its enable is the memory's ``ce_in`` net through buffers and
inverter pairs; it fails on a gate whose enable was moved to the write
enable's net. With the present synthesis stages as hints the checker
found no partner for the boxes and gave no answer (INCONCLUSIVE after 11
minutes). With hints from release 1.1's RTL synthesized with the wrappers
as boxes (``make equiv-base``), both levels are EQUIVALENT to release
1.1's RTL at every compare point: the partition with 8 boxes, the top
with 12 (8 ring wrappers and the 4 partitions), about a minute each, the
top with the checker's control rule off for its two clocks.

What stands in for the inside of each box: the wrapper's gate is enabled
by the memory's own ``ce`` (checked by the folding script) and forced on
by ``scan_en``, which is 0 in functional mode; the memory reads and writes
only on edges with ``ce`` high, so it acts on the same edges as in release
1.1, and only its read port differs on the cycle after an idle edge, where
it holds its last word in place of an undefined one. The sign-off
command's own equivalence check proves the routed netlist equal to release
1.2's RTL, wrappers included.

5 Review
========

An independent review read the change against the specification
(``doc/design_review.rst``, findings R21 and R22). It found no function
hazard. R21: with the gates, the memory models' undefined word after an
idle edge no longer guards the read schedules, and a mutant that takes
column c-2's first word a beat after its read passes the locked bench.
``make bench-memory`` (``verif/``) now binds edge checks into the rows and
the top and scrambles the read port on every idle cycle; its 18 runs pass
on the design and it fails on that mutant (1,888 edge faults on
``test=directed``) and on a row gate enabled by ``ce`` and not ``we``. R22:
the scan-enable bound in the partition's flow SDC and the documents now
name the memory gates.
