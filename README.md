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

Release 1.2, the design of commit 4ebdfca, is signed off and released:
`make signoff` in a clean clone with an empty build folder built both
levels from the RTL to GDS and views and ran the sign-off command
`signoff` whole on each, with `--record`, then the own checks (run 020),
and the sign-off command then passed the release bars on the same layouts
(run 022). SIGNOFF PASS alone signs a level off. The RTL is the frozen RTL
with three changes, given in the specification, section 7: the third, in
release 1.2, clocks each SRAM through a clock gate enabled by its own
`ce`. The head of the repository adds two flow fixes after the release,
and `make signoff` at commit 9ab2a30 signed both levels off again with
every own check passing (run 023); those layouts have had no release run
or hand-off yet.

| Level | Release 1.2 (runs 020, 022) | Head, 9ab2a30 (run 023) |
|---|---|---|
| `lrp_part` | SIGNOFF PASS, 28 checks; release bars 29 | SIGNOFF PASS, 28 checks |
| `lrp_top` | SIGNOFF PASS, 29 checks; release bars 30 | SIGNOFF PASS, 29 checks |
| Own checks | all but the partition's clock-trunk layer report | all pass |

**Closed.** Both levels are signed off: each passes every check of the
sign-off command that applies to it, in `func` and `shift` at SS, TT and
FF, within the locked outline goals, and the top's `levels` check finds
the partition's own run on the same GDS and RTL. The block draws 169.7 mW
on the sustained workload at TT, 33.0% less than release 1.1's 253.3 mW
([run 018](runs/018-power-analysis.rst) gives where the power went,
[run 019](runs/019-memory-clock-gates.rst) the change). Both routed
netlists prove equal to release 1.1's RTL with each memory and its new
gate compared as one box (`make equiv-base`). In release 1.2 the own
checks pass but one: flat timing across the levels, every item of the
clock report, the SLVT share, the partition's placed utilization and
aspect, the channel widths, the four-state run and the scan-shift run of
all 137 chains; the memory-edge bench passes in CI. Release 1.2's hand-off
commit 2ced260 carries the clock-trunk row in `signoff/pending`; at the
head the list is empty, as every check passes there. Run 020 took
1 h 47 min 31 s and ended with exit status 2, because of the clock-trunk
layer report; run 023 took 1 h 34 min 32 s and ended with exit status 0.

**Open.** In release 1.2 the clock-trunk layer report fails in the
partition on one via stack of 8 shapes onto `clkbuf_leaf_51_clk`, 0.15 um
below its outline (run 020, section 1). The trunk ECO now mirrors such a
cell, and global routing routes every net again where the incremental
route overflows ([run 021](runs/021-trunk-mirror.rst)); at the head the
report is clean at both levels ([run 023](runs/023-make-signoff-trunk.rst)),
but that has had no release run. Three mutants survive, partition draw 0
and top draws 4 and 101; runs 011 and 013 give why no output at the ports
can differ (argued, not proved by the tool). R20 (a beat held on the
DMA-in stream over `rst_n`) is left to the host. The port registers' flat
spread about their mean rose to 44.5 ps of its 47 ps limit and the flat
skew across the levels to 82.4 ps of 100 ps (run 020, section 2). The
top's eight memory clock pins, behind their RVT `ICGx4` gates, see up to
78 ps of transition at SS, over the 60 ps clock limit, in a timer session
of our own without derates on the layouts of run 020 (77.6 ps at the
head); the partition's see up to 55 ps, and release 1.1's leaf buffers
gave 25 and 33 ps. The sign-off command's clock-slew item counts the
registers' clock pins (27.8 ps at the top) and its electrical check judged
these nets against the 120 ps data limit, so neither flagged them
([run 022](runs/022-release-1.2.rst), section 6). Power and drop are
estimates, as the memories have only typical views. Register clock
gating, smaller clock-tree buffers and the other candidates of run 018
(together about 12 mW) are not taken. The DRC deck runs on the windows
that the sign-off command draws.

## Release 1.2

Release 1.2 is the design of commit 4ebdfca, signed off in
[run 020](runs/020-make-signoff-gates.rst), whose figures the targets
table below gives. It takes power out of the block at the same function,
clock, floorplan and limits: each SRAM wrapper clocks its memory through
`lrp_clock_gate`, enabled by the memory's `ce` and forced on by `scan_en`,
so a memory sees a clock edge only on the cycles on which it reads or
writes. The memories' clock pins took 114.6 mW of release 1.1's 253.3 mW;
the block now draws 169.7 mW (the partition 36.8 mW, from 52.9 mW), and
the static drop falls to 0.50% and 0.53% in the partition and 0.58% and
0.54% at the top (VDD, VSS). In the flow, each memory's gate stands where
its leaf buffer stood. The outline, pins and blockages are those of
release 1.1, and both levels' abstracts are identical. In the same clean
clone the sign-off command then ran whole on each level with `--release`:
SIGNOFF PASS for `lrp_part` (29 checks) and `lrp_top` (30 checks), each
with its figures equal to those that run 020 recorded
([run 022](runs/022-release-1.2.rst)). `make handoff` collected the
hand-off set from it at commit 2ced260, whose flow inputs equal those of
4ebdfca and which adds the clock-layer row of `signoff/pending`, the
analysis and equivalence scripts and documents (22 files, 232 MB, with a
manifest). Release 1.2 still builds from commit 4ebdfca with `make
signoff`. An independent review of the change found no function hazard; its two
findings, R21 and R22, are fixed (`doc/design_review.rst`), and the new
memory-edge bench (`make bench-memory`) runs in CI. The chip team's notes
are in `doc/integration.rst`.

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
020. Run 017's figure follows in brackets where release 1.2 moved it.

| Target | Limit | `lrp_part` | `lrp_top` | Run |
|---|---|---|---|---|
| Core clock at SS, setup slack | 941 ps, slack >= 0 | +18.6 ps (+8.7) | +11.9 ps (+3.3) | 020 |
| Hold slack at FF | >= 0 | +17.0 ps (+16.9) | +15.0 ps (+13.7) | 020 |
| Scan shift (10 ns), setup slack at SS | >= 0 | +4,696 ps | +421 ps | 020 |
| Flat timing across levels | >= 0 | func: setup +28.9 ps at SS, hold +15.5 ps at FF and +14.7 ps at SS; shift: setup +462 ps, hold +8.2 ps (+13.3) | | own |
| Event period (workload) | at most 1,844 cycles | 1,086 cycles at 3 candidates | | 020 |
| Skew inside a partition | 80 ps | 42.2 ps (36.3); 46.5 ps flat (own) | | 020, own |
| Skew across levels | 100 ps | | 82.4 ps (52.5) (own, flat) | own |
| Insertion delay to every register | 595 ps | | 473.8 ps (own, flat) | own |
| Insertion inside a partition | 300 ps | 197.7 ps mean alone; 229.9 ps max flat | | 020, own |
| Insertion from `clk` to a partition pin | 250 ps | | 208.2 to 226.4 ps (own) | own |
| Port registers about their mean | 47 ps | 20.2 ps | 19.2 ps; 44.5 ps flat (own, 23.1) | 020, own |
| Clock slew | 60 ps | 39.5 ps at registers; 54.9 ps at the memories (own) | 27.8 ps at registers; 78.0 ps at the memories (own, over, open) | 020, own |
| Data slew | 120 ps | 87.3 ps worst | 108.5 ps worst (89.4) | 020 |
| SLVT share | at most 28% | 3.1% | 9.8% | own |
| Static IR drop per rail | 0.8% partition, 1.2% top | 0.50% VDD, 0.53% VSS (0.76, 0.75) | 0.58% VDD, 0.54% VSS (0.66, 0.64) | 020 |
| Power at the workload, TT | 10% below run 017 | 36.8 mW (52.9) | 169.7 mW with the partitions (253.3), 33.0% less | 020 |
| Die area, locked goal | 21,000 um2 partition, 115,000 um2 top | 20,927 um2 (127.06 x 164.70 um) | 114,750 um2 (564.41 x 203.31 um) | 020 |
| Partition aspect | 1.3 | 1.301 | | own |
| Partition utilization, placed | 52 +- 1% | 51.98% placed; 57.66% routed, reported only | | own, 020 |
| Channels between partitions | at most 12 um | | 11.90 um | own |
| Scan chains | at most 300 flops, one clock | 28 chains of 288 to 289 | 24 `clk` chains of 258 to 259, 1 `reg_clk` chain of 73 | own (scan shift) |
| Routing layers | M1-M6 partition, M1-M7 top, power M8-M9 | none above M6 | none above M7 | 020 |
| Clock trunk layers | M5-M6 partition, M6-M7 top | 8 shapes in 1 stack outside pin access (open in release 1.2; none at the head, run 023), 5,971 pin-access shapes | none outside pin access (6,550 pin-access shapes) | own, 023 |
| Cells after synthesis | 24,000 planned per partition, 18,000 top | 26,165 | 18,026 | 020 |
| Coverage, lines and branches | 90% | 100%, 99.2% | 99.6%, 99.3% | 020 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 020 |
| DRC (kit deck), router violations | 0 | 0, 0 | 0, 0 | 020 |

Power and IR drop are estimates, because the SRAMs have only typical
views. The top's power counts its own cells and memories and each
partition's own run, and its drop also carries the partitions' 36.8 mW
each. The power aim of release 1.2 was 10% below run 017; the memory
clock gates gave 33.0%. The DRC deck runs on the windows the sign-off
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
| `make checks` | The own checks: flat timing, clocks, clock-trunk layers, SLVT share, geometry, scan shift |
| `make check-clock-layers` | The clock-trunk layer report of both levels, a hand-off file (`build/checks/clock_layers.rpt`) |
| `make equiv-base` | Each level's routed netlist against release 1.1's RTL, each memory and its clock gate folded into one box, after `make signoff` |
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
