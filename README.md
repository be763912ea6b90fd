# Kankakee-LRP

Kankakee-LRP is the lidar range processor of an automotive lidar SoC. It
takes one column of a 32-row band per event on a 256-bit event bus, sums
each pixel's 3x3 neighbourhood bin by bin, extracts range candidates,
scores them against the present and the prior frame by inter-frame smart
accumulation, and writes one point and one next prior-frame record per
pixel. It is built on ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C,
for a fifteen-year automotive grade, as four instances of one hardened
partition (`lrp_part`, eight 256x64 SRAMs each) and a top (`lrp_top`,
eight 32x46 SRAMs).

![Routed top level: four partitions in a row, landing strip south, ring memories and scorer north](doc/pictures/lrp_top_final.png)

## Status

Release 1.2, the design of commit dc38bbf, is signed off and released:
`make signoff` in a clean clone with an empty build folder built both
levels from the RTL to GDS and views and ran the sign-off command
`signoff` whole on each, with `--record`, then the own checks, all passing
(run 024), and the sign-off command then passed the release bars on the
same layouts (run 025); `make handoff` passed at commit 0303b9a, whose
flow inputs equal dc38bbf's. SIGNOFF PASS alone signs a level off. The RTL is
the frozen RTL with three changes, given in the specification, section 7:
the third, in release 1.2, clocks each SRAM through a clock gate enabled
by its own `ce`. Release 1.2 was first handed off at commit 2ced260 from
the layouts of run 020; that hand-off is withdrawn, because its memory
clock nets exceed the 60 ps clock transition limit (up to 103 ps at the
top's gates and 73 ps at the partition's, at SS) and its partition left
one clock-trunk via stack outside its cell.

| Level | Release 1.2 (runs 024, 025) | Withdrawn first hand-off, 2ced260 (runs 020, 022) |
|---|---|---|
| `lrp_part` | SIGNOFF PASS, 28 checks; release bars 29 | SIGNOFF PASS, 28 checks; release bars 29 |
| `lrp_top` | SIGNOFF PASS, 29 checks; release bars 30 | SIGNOFF PASS, 29 checks; release bars 30 |
| Own checks | all pass | clock-trunk layers fail in the partition; memory clock transition over the limit (the check came later) |

**Closed.** Both levels are signed off: each passes every check of the
sign-off command that applies to it, in `func` and `shift` at SS, TT and
FF, within the locked outline goals, and the top's `levels` check finds
the partition's own run on the same GDS and RTL. The block draws 169.9 mW
on the sustained workload at TT, 32.9% less than release 1.1's 253.3 mW
([run 018](runs/018-power-analysis.rst) gives where the power went,
[run 019](runs/019-memory-clock-gates.rst) the change). Every memory's
gate drives a leaf buffer of the memory's own, and every pin on the clock
nets sees at most 47.6 ps of transition at SS, the memories' clock nets
at most 39.9 ps ([run 024](runs/024-memory-clock-buffer.rst)). Both
routed netlists prove equal to release 1.1's RTL with each memory, its
gate and its buffer compared as one box (`make equiv-base`). Every own
check passes: flat timing across the levels, every item of the clock
report (transition on every clock net included), the clock-trunk layer
report at both levels, the SLVT share, the partition's placed utilization
and aspect, the channel widths, the four-state run and the scan-shift run
of all 137 chains; the memory-edge bench passes in CI. `signoff/pending`
is empty. Run 024 took 1 h 58 min 3 s and ended with exit status 0.

**Open.** Three mutants survive, partition draw 0 and top draws 4 and
101; runs 011 and 013 give why no output at the ports can differ (argued,
not proved by the tool). R20 (a beat held on the DMA-in stream over
`rst_n`) is left to the host. The top's setup slack at SS is +6.7 ps, on
an `ev_data` input path whose budget counts from the registers' mean
clock arrival. The sign-off command holds the clock transition limit at
the registers' clock pins at TT and judged the gated memory clock nets
against the data limit; the project's clock report now judges every
clock pin at SS (run 024), but not at TT or FF, where transitions are
shorter. Power and drop are estimates, as the memories have only typical
views. Register clock gating, smaller clock-tree buffers and the other
candidates of run 018 (together about 12 mW) are not taken. The DRC deck
runs on the windows that the sign-off command draws.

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
`make signoff`. An independent review of the RTL change found no function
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
result and the run that measured it. "Own" marks the project's own
checks in `scripts/`, run by `make signoff` after the whole runs of run
024. Run 017's figure (release 1.1) follows in brackets where release 1.2
moved it.

| Target | Limit | `lrp_part` | `lrp_top` | Run |
|---|---|---|---|---|
| Core clock at SS, setup slack | 941 ps, slack >= 0 | +21.4 ps (+8.7) | +6.7 ps (+3.3) | 024 |
| Hold slack at FF | >= 0 | +16.7 ps (+16.9) | +15.7 ps (+13.7) | 024 |
| Scan shift (10 ns), setup slack at SS | >= 0 | +4,690 ps | +434 ps | 024 |
| Flat timing across levels | >= 0 | func: setup +26.5 ps at SS, hold +15.9 ps at FF and +19.4 ps at SS; shift: setup +473 ps, hold +14.9 ps (+13.3) | | own |
| Event period (workload) | at most 1,844 cycles | 1,086 cycles at 3 candidates | | 024 |
| Skew inside a partition | 80 ps | 42.4 ps (36.3); 46.9 ps flat (own) | | 024, own |
| Skew across levels | 100 ps | | 74.0 ps (52.5) (own, flat) | own |
| Insertion delay to every register | 595 ps | | 449.8 ps (own, flat) | own |
| Insertion inside a partition | 300 ps | 196.9 ps mean alone; 229.7 ps max flat | | 024, own |
| Insertion from `clk` to a partition pin | 250 ps | | 193.1 to 217.4 ps (own) | own |
| Port registers about their mean | 47 ps | 20.5 ps | 11.5 ps; 39.3 ps flat (own, 23.1) | 024, own |
| Clock slew | 60 ps | 39.5 ps at registers, TT | 29.5 ps at registers, TT; 47.6 ps at SS on every clock pin of both levels, memory clock nets 39.9 ps (own) | 024, own |
| Data slew | 120 ps | 84.9 ps worst | 90.4 ps worst (89.4) | 024 |
| SLVT share | at most 28% | 3.4% | 6.5% | own |
| Static IR drop per rail | 0.8% partition, 1.2% top | 0.50% VDD, 0.60% VSS (0.76, 0.75) | 0.53% VDD, 0.66% VSS (0.66, 0.64) | 024 |
| Power at the workload, TT | 10% below run 017 | 36.9 mW (52.9) | 169.9 mW with the partitions (253.3), 32.9% less | 024 |
| Die area, locked goal | 21,000 um2 partition, 115,000 um2 top | 20,927 um2 (127.06 x 164.70 um) | 114,750 um2 (564.41 x 203.31 um) | 024 |
| Partition aspect | 1.3 | 1.301 | | own |
| Partition utilization, placed | 52 +- 1% | 51.98% placed; 57.71% routed, reported only | | own, 024 |
| Channels between partitions | at most 12 um | | 11.90 um | own |
| Scan chains | at most 300 flops, one clock | 28 chains of 288 to 289 | 24 `clk` chains of 258 to 259, 1 `reg_clk` chain of 73 | own (scan shift) |
| Routing layers | M1-M6 partition, M1-M7 top, power M8-M9 | none above M6 | none above M7 | 024 |
| Clock trunk layers | M5-M6 partition, M6-M7 top | none outside pin access (6,229 pin-access shapes) | none outside pin access (7,053 pin-access shapes) | own |
| Cells after synthesis | 24,000 planned per partition, 18,000 top | 26,165 | 18,010 | 024 |
| Coverage, lines and branches | 90% | 100%, 99.2% | 99.6%, 99.3% | 024 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 024 |
| DRC (kit deck), router violations | 0 | 0, 0 | 0, 0 | 024 |

Power and IR drop are estimates, because the SRAMs have only typical
views. The top's power counts its own cells and memories and each
partition's own run, and its drop also carries the partitions' 36.9 mW
each. The power aim of release 1.2 was 10% below run 017; the memory
clock gates gave 32.9%. The DRC deck runs on the windows the sign-off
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
| `make ci` | The test command: model tests, the four-state run, both review case sets, the memory-edge bench, the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through placement, equivalence of that netlist with the RTL, early sign-off at both levels, and the floorplan check |
| `make bench` | All twelve bench runs in Verilator, as the sign-off command runs them |
| `make cases` | Regenerates the bench cases and the second review's cases from the reference model |
| `make bench-review` | The second review's six cases, outside the signed-off bench |
| `make bench-review-r14` | The frame-tag review's cases, generated from the model and run on the model and the bench |
| `make bench-memory` | The bench runs and review cases with memory-edge checks and memory models that scramble the read port on idle cycles (`verif/`) |
| `make flow` | Synthesis and layout of both levels to GDS, and each level's hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command whole on each with `--record`, and runs the own checks |
| `make checks` | The own checks: flat timing, clocks (skew, insertion, port spread, transition on every clock net at SS), clock-trunk layers, SLVT share, geometry, scan shift |
| `make check-clock-layers` | The clock-trunk layer report of both levels, a hand-off file (`build/checks/clock_layers.rpt`) |
| `make equiv-base` | Each level's routed netlist against release 1.1's RTL, each memory with its clock gate and leaf buffer folded into one box, after `make signoff` |
| `make power-report` | Power tables by group, unit, memory, register, clock gate, clock-tree cell and threshold voltage from each level's sign-off run (`build/power`) |
| `make handoff` | The hand-off set of both levels in `build/handoff`, with a manifest, after `make signoff` |
| `make pictures` | Layout pictures of both levels |

`bash .ci/run` installs what CI needs and calls `make ci`.

The build needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off. It also needs the synthesis, layout, simulation
and equivalence tools, OpenROAD, KLayout, ImageMagick for the pictures,
Verilator, Python 3 with NumPy and pytest, and the ASAP7 kit of
OpenROAD-flow-scripts under `$FLOW_HOME`. The tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst).
