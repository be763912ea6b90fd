# Kankakee-LRP

Kankakee-LRP is the lidar range processor of an automotive lidar SoC. It
takes one column of a 32-row band per event on a 256-bit event bus, sums
each pixel's 3x3 neighbourhood bin by bin, extracts range candidates,
scores them against the present and the prior frame by inter-frame smart
accumulation, and writes one point and one next prior-frame record per
pixel. It is built on ASAP7 in two speed grades, 1.0625 GHz (941 ps) and
1.125 GHz (888 ps) at SS, 0.63 V, 100 C, for a fifteen-year automotive
grade, as four instances of one hardened partition (`lrp_part`, eight
256x64 SRAMs each) and a top (`lrp_top`, eight 32x46 SRAMs). Each level
has one layout, signed off at both grades.

![Routed top level: four partitions in a row, landing strip south, ring memories and scorer north](doc/pictures/lrp_top_final.png)

## Status

Release 1.3 adds a 1.125 GHz speed grade (888 ps at SS) to release 1.2's
design, with the same RTL, bench cases, floorplan and limits. Each level
has one layout, laid out against the 1.125 GHz grade and signed off at
both grades. `make signoff` at commit 5d30e85, in a clean clone with an
empty build folder, built both levels from the RTL to GDS and views once
and ran the sign-off command `signoff` whole with `--record` on the four
configurations `lrp_part`, `lrp_part_1125`, `lrp_top` and `lrp_top_1125`,
then the four-state run and every own check at both grades
([run 028](runs/028-make-signoff-grades.rst)). In the same clone the
sign-off command then passed the release bars on all four configurations
([run 029](runs/029-release-1.3.rst)), and `make handoff` passed at
commit d62952c, whose flow inputs equal 5d30e85.
SIGNOFF PASS alone signs a configuration off.

| Level | 1.0625 GHz (941 ps) | 1.125 GHz (888 ps) | Release bars (run 029) |
|---|---|---|---|
| `lrp_part` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS at both grades, 29 checks |
| `lrp_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS at both grades, 30 checks |
| Own checks | all pass (flat timing, clocks, clock-trunk layers, SLVT, geometry, scan shift, four-state) in run 028; the clock report fails on clock transition at SS in run 030 | the same | |

**Closed.** Both levels pass every check of the sign-off command at both
grades, in `func` and `shift` at SS, TT and FF, within the locked outline
goals, and each top run's `levels` check finds the partition's run of
its own grade on the same GDS and RTL. At 888 ps the partition reads
+8.0 ps of setup slack at SS and the top +6.6 ps, where release 1.2's
layouts failed by 31.6 ps and 17.2 ps ([run 026](runs/026-grade-1125-baseline.rst)).
The flow now times each corner in a mode of its own, so hold at FF is
repaired against FF's own derates, which shortened the hold-buffer
chains on the port paths (216 ps in place of 261 ps on the worst
edge-row input, 138 ps in place of 195 ps on the worst event-bus input;
[run 027](runs/027-grade-1125-layouts.rst), run 028). At 941 ps
setup slack rose to +61.0 ps and +25.6 ps, and hold at FF fell to
+10.3 ps and +5.8 ps (run 024: +16.7 ps and +15.7 ps). The block draws
168.6 mW at 1.0625 GHz and 178.3 mW at 1.125 GHz on the workload at TT,
and the static drop stays within 0.73% a rail in the partition and
0.61% at the top. The own checks pass at both grades, except the clock
report's clock transition at SS since run 030 (below): flat timing
across the levels, which since [run 030](runs/030-flat-hold-trace.rst)
reads the top's constraints as the top's sign-off resolves them and
agrees with it to 0.1 ps in every session (setup +25.6 ps at 941 ps and
+6.6 ps at 888 ps, hold +20.6 ps at SS and +5.8 ps at FF), the clock
report's windows with each level's port registers about its own mean
(25.2 ps in the partitions and 24.9 ps at the top, against 44 ps at
888 ps), the clock-trunk layer report, the SLVT share (3.7% and 7.8%),
the partition's placed utilization (52.04%) and aspect, the channels,
the four-state run and the scan-shift run of all 137 chains.
`signoff/pending` is empty.

**Open.** The project's clock report fails since run 030: with the
kit's via resistances in its parasitics, the clock transition at SS
reaches 63.3 ps against 60 ps at a memory clock gate's input in the
partition (`u_row.u_sram.u_clock_gate.u_icg/CLK` of `g_row[7]`). Run
028's 58.3 ps came from an extraction that took every via at 0 ohm. The
partition's layout must bring that net under 60 ps at SS, at least
3.3 ps faster. The sign-off command, which holds the limit at the
registers' clock pins at TT, passes. The top's hold at FF is +5.8 ps on
the event-bus inputs, which the flat timing reads alike. Run 028's flat hold at SS (+4.6 ps in `func`,
+1.4 ps in `shift`) came from the flat check's own inputs, not from the
layout: it took its event-bus reference register from inside a partition
and extracted every via at 0 ohm (run 030). The partition's static drop rose to 0.68% and 0.72% at 888 ps
(0.50% and 0.60% in run 024) with its cause not analysed. Three mutants
survive, partition draw 0 and top draws 4 and 101; runs 011 and 013 give
why no output at the ports can differ (argued, not proved by the tool).
R20 (a beat held on the DMA-in stream over `rst_n`) is left to the host.
The sign-off command holds the clock transition limit at the registers'
clock pins at TT; the project's clock report judges every clock pin at
SS, but not at TT or FF. Power and drop are estimates, as the memories
have only typical views. The DRC deck runs on the windows that the
sign-off command draws. An older release's commit meets today's lock
check only with its own release's limits and bench (design review,
R27).

## Release 1.3

Release 1.3 is the design of commit 5d30e85, signed off in
[run 028](runs/028-make-signoff-grades.rst), whose figures the targets
table below gives. It adds the 1.125 GHz speed grade with the same
function, RTL, bench cases, derates, uncertainty, slew limits, outline,
pins, macro places and grid. The period and the top's functional
outside budgets (`ev_` 578 ps, `dmi_` and `dmo_` 402 ps, `pt_` 354 ps at
888 ps) come from the grade, in `constraints/grade.tcl`; the partition's
budgets are those of release 1.2 at both grades (timing document,
section 4), and the 1.0625 GHz grade's constraints read as release 1.2's
([run 026](runs/026-grade-1125-baseline.rst)). The new sign-off
configurations `lrp_part_1125` and `lrp_top_1125` read the same layout
files as `lrp_part` and `lrp_top`. The bench chooses its clock constants
by `+period_ns`; run 028 gives the diff. The flow closes both levels
against the 1.125 GHz grade, and times each corner in a mode of its own
([run 027](runs/027-grade-1125-layouts.rst)). In the same clean clone
the sign-off command passed the release bars on all four configurations,
each with its figures equal to run 028's
([run 029](runs/029-release-1.3.rst)), and `make handoff` collected the
hand-off set at commit d62952c, whose flow inputs equal 5d30e85 (28
files, 221 MB, with a manifest that carries each file's grade).
Every hand-off file is built by `make flow`; the SDC of each mode comes
at each grade (`<level>_<mode>_<grade>.sdc`, grade `1062` or `1125`),
and the chip team's notes, with the power and drop of each grade, are in
`doc/integration.rst`. Release 1.3 builds from commit 5d30e85 with
`make signoff`.

## Release 1.2

Release 1.2 is the design of commit dc38bbf, signed off in
[run 024](runs/024-memory-clock-buffer.rst), whose figures the targets
table below gives. It takes power out of the block at the same function,
clock, floorplan and limits: each SRAM wrapper clocks its memory through
`lrp_clock_gate`, enabled by the memory's `ce` and forced on by `scan_en`,
so a memory sees a clock edge only on the cycles on which it reads or
writes. The memories' clock pins took 114.6 mW of release 1.1's 253.3 mW;
the block now draws 169.9 mW (the partition 36.9 mW, from 52.9 mW), and
the static drop is 0.50% and 0.60% in the partition and 0.53% and 0.66%
at the top (VDD, VSS). In the flow, each memory's gate stands on the
tree's leaf level and drives a leaf buffer beside the memory's clock pin.
The outline, pins and blockages are those of release 1.1, and both
levels' abstracts are identical to it. In the same clean clone the
sign-off command then ran whole on each level with `--release`
([run 025](runs/025-release-1.2.rst)): SIGNOFF PASS for `lrp_part` (29
checks) and `lrp_top` (30 checks), each with its figures equal to those
that run 024 recorded. `make handoff` collected the hand-off set from it
at commit 0303b9a, whose flow inputs equal those of dc38bbf and which
records the release runs (22 files, 222 MB, with a manifest; both
clock-layer verdicts PASS). Release 1.2 builds from commit dc38bbf with
`make signoff`, against its own release's limits and bench. An independent review of the RTL change found no function
hazard; its two findings, R21 and R22, are fixed
(`doc/design_review.rst`), and the memory-edge bench (`make
bench-memory`) runs in CI. The chip team's notes are in
`doc/integration.rst`.

The first hand-off of release 1.2, at commit 2ced260 from the layouts of
commit 4ebdfca (runs 020 and 022), is withdrawn. Its memory clock gates
drove the memories' pins alone, and a timer session of our own after its
release runs found those nets over the clock transition limit; run 024
reads them again in the cells' thresholds (103 ps at the top's gates,
73 ps at the partition's). Its partition also left one clock-trunk via
stack outside its cell, which the flow mends since commit 9ab2a30
([run 023](runs/023-make-signoff-trunk.rst)).

## Release 1.1

Release 1.1 is the design of commit 272c9f1, signed off in
[run 017](runs/017-release-1.1.rst) and at the release bars in the same
clean clone (SIGNOFF PASS for `lrp_part`, 29 checks, and `lrp_top`, 30
checks). It changed the layout only against release 1.0: the new flow
stage `trunk_eco` lays every clock-trunk via stack below the trunk layers
inside its tree cell, and its clock-trunk layer report is clean at both
levels. It still builds from that commit with `make signoff`.

## Release 1.0

Release 1.0 is the design of commit e19a068, signed off in
[run 014](runs/014-make-signoff.rst) and at the release bars in
[run 015](runs/015-release-1.0.rst) (SIGNOFF PASS for `lrp_part`, 29
checks, and `lrp_top`, 30 checks). Its clock-trunk layer report left 32
shapes in 4 via stacks in the partition and 13 in 1 stack at the top
outside pin access. It still builds from that commit with `make signoff`.

## Targets and results

The table gives each target of the specification against the measured
result and the run that measured it, at 1.0625 GHz (941 ps) and
1.125 GHz (888 ps) where the figure depends on the grade. "Own" marks
the project's own checks in `scripts/`, run by `make signoff` after the
whole runs of run 028. Run 024's figure (release 1.2) follows in
brackets where release 1.3 moved it.

| Target | Limit | `lrp_part` | `lrp_top` | Run |
|---|---|---|---|---|
| Core clock at SS, setup slack | 941 and 888 ps, slack >= 0 | 941: +61.0 ps (+21.4); 888: +8.0 ps | 941: +25.6 ps (+6.7); 888: +6.6 ps | 028 |
| Hold slack at FF | >= 0, both grades | +10.3 ps (+16.7) | +5.8 ps (+15.7) | 028 |
| Hold slack at SS | >= 0, both grades | +42.8 ps (+47.0) | +20.6 ps (+35.1) | 028 |
| Scan shift (10 ns), setup slack at SS | >= 0 | +4,690 ps | 941: +410 ps (+434); 888: +357 ps | 028 |
| Flat timing across levels | >= 0 | func: setup +25.6 ps at 941 ps and +6.6 ps at 888 ps, hold +5.8 ps at FF and +20.6 ps at SS; shift: setup +409.6 ps at 941 ps and +356.6 ps at 888 ps, hold +20.6 ps at SS and +5.8 ps at FF (run 028's check read +4.6 ps and +1.4 ps of hold at SS) | | own, 030 |
| Event period (workload) | at most 1,844 cycles | 1,086 cycles at 3 candidates | | 028 |
| Skew inside a partition | 80 ps | 42.3 ps (42.4); 48.8 ps flat (own, run 030) | | 028, own |
| Skew across levels | 100 ps | | 75.3 ps (own, flat, run 030) | own |
| Insertion delay to every register | 595 ps | | 486.2 ps (own, flat, run 030) | own |
| Insertion inside a partition | 300 ps | 200.3 ps mean alone (196.9); 241.7 ps max flat (own, run 030) | | 028, own |
| Insertion from `clk` to a partition pin | 250 ps | | 218.0 to 232.3 ps (own, run 030) | own |
| Port registers about their level's mean | 47 ps at 941, 44 ps at 888 | 22.3 ps (20.5); 25.2 ps flat per copy (own, run 030) | 21.2 ps (11.5); 24.9 ps (own, run 030); 36.4 ps about all `clk` registers, not judged | 028, own |
| Clock slew | 60 ps | 39.3 ps at registers, TT (39.5) | 27.3 ps at registers, TT (29.5); 63.3 ps at SS on every clock pin of both levels, over the limit (own, run 030) | 028, own |
| Data slew | 120 ps | 77.1 ps worst (84.9) | 92.0 ps worst (90.4) | 028 |
| SLVT share | at most 28% | 3.7% (3.4%) | 7.8% (6.5%) | own |
| Static IR drop per rail | 0.8% partition, 1.2% top | 941: 0.64% VDD, 0.68% VSS (0.50, 0.60); 888: 0.68%, 0.72% | 941: 0.58%, 0.57% (0.53, 0.66); 888: 0.61%, 0.60% | 028 |
| Power at the workload, TT | reported at each grade | 941: 36.6 mW (36.9); 888: 38.7 mW | 941: 168.6 mW with the partitions (169.9); 888: 178.3 mW | 028 |
| Die area, locked goal | 21,000 um2 partition, 115,000 um2 top | 20,927 um2 (127.06 x 164.70 um) | 114,750 um2 (564.41 x 203.31 um) | 028 |
| Partition aspect | 1.3 | 1.301 | | own |
| Partition utilization, placed | 52 +- 1% | 52.04% placed (51.98%); 57.53% routed, reported only | | own, 028 |
| Channels between partitions | at most 12 um | | 11.90 um | own |
| Scan chains | at most 300 flops, one clock | 28 chains of 288 to 289 | 24 `clk` chains of 258 to 259, 1 `reg_clk` chain of 73 | own (scan shift) |
| Routing layers | M1-M6 partition, M1-M7 top, power M8-M9 | none above M6 | none above M7 | 028 |
| Clock trunk layers | M5-M6 partition, M6-M7 top | none outside pin access (5,757 pin-access shapes) | none outside pin access (7,112 pin-access shapes) | own |
| Cells after synthesis | 24,000 planned per partition, 18,000 top | 26,272 (26,165) | 18,003 (18,010) | 028 |
| Coverage, lines and branches | 90% | 100%, 99.2% | 99.6%, 99.3% | 028 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 028 |
| DRC (kit deck), router violations | 0 | 0, 0 | 0, 0 | 028 |

Power and IR drop are estimates, because the SRAMs have only typical
views. The top's power counts its own cells and memories and each
partition's own run at the same grade, and its drop also carries the
partitions' power of that grade. At 888 ps the workload runs at the
faster clock, so each figure rises by about the ratio of the periods,
and the memories' assumed power is scaled the same way in the 1.125 GHz
limits. The DRC deck runs on the windows the sign-off
command draws (45 of 221 in the partition, 240 of 1,197 at the top). `CANDIDATES` is 3,
the accepted value whose first synthesis came nearest the planned total of
114,000 cells ([run 001](runs/001-first-synthesis.rst)). The routed
partition's utilization is reported beside the placed figure that sizes
the outline (specification, section 1).

## Using the repository

The specification is `doc/specification.rst`, the ports, registers and
resets are in `doc/interface.rst`, and the floorplan, timing, integration
notes and the review table are beside them in `doc/`. The runs are in
`runs/`, with a table in `runs/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command, in four lanes side by side: model tests, the four-state run, both review case sets, the frame-tag review's two `PRIOR_EN` cases on the settings bench, the memory-edge bench, the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through placement, equivalence of that netlist with the RTL, early sign-off at both levels and both speed grades, and the floorplan check |
| `make bench` | All twelve bench runs in Verilator, as the sign-off command runs them |
| `make cases` | Regenerates the bench cases and the second review's cases from the reference model |
| `make bench-review` | The second review's six cases, outside the signed-off bench |
| `make bench-review-r14` | The frame-tag review's cases, generated from the model and run on the model and the bench |
| `make bench-review-r14-rtl` | The frame-tag review's two cases that change `PRIOR_EN` twice, generated from the model and run on the settings bench (`tb/lrp_tb_settings.sv`), which writes the registers between frames |
| `make bench-review-wrap` | The frame-tag review's 1,025-column case, generated into `build/review_wrap` and run on the settings bench |
| `make bench-memory` | The bench runs and review cases with memory-edge checks and memory models that scramble the read port on idle cycles (`verif/`) |
| `make flow` | Synthesis and layout of both levels to GDS against the 1.125 GHz grade, and each level's hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode at each grade |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command whole with `--record` on `lrp_part`, `lrp_part_1125`, `lrp_top` and `lrp_top_1125`, then the four-state run, the own checks at both grades and `make bench-review-wrap` |
| `make checks` | The own checks: flat timing at both grades, clocks at both grades (skew, insertion, each level's port registers about its own mean, transition on every clock net at SS), clock-trunk layers, SLVT share, geometry, scan shift |
| `make check-clock-layers` | The clock-trunk layer report of both levels, a hand-off file (`build/checks/clock_layers.rpt`) |
| `make equiv-base` | Each level's routed netlist against release 1.1's RTL, each memory with its clock gate and leaf buffer folded into one box, after `make signoff` |
| `make power-report` | Power tables by group, unit, memory, register, clock gate, clock-tree cell and threshold voltage from each level's sign-off run (`build/power`) |
| `make handoff` | The hand-off set of both levels at both grades in `build/handoff`, with a manifest, after `make signoff` |
| `make pictures` | Layout pictures of both levels |

`bash .ci/run` installs what CI needs and calls `make ci`.

The build needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off. It also needs the synthesis, layout, simulation
and equivalence tools, OpenROAD, KLayout, ImageMagick for the pictures,
Verilator, Python 3 with NumPy and pytest, and the ASAP7 kit of
OpenROAD-flow-scripts under `$FLOW_HOME`. The tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst).
