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

The figures below come from run 017: `make signoff` in a clean clone with
an empty build folder, which built both levels from the RTL to GDS and
views at commit 272c9f1 and ran the sign-off command `signoff` whole on
each, with `--record`, then the own checks. SIGNOFF PASS alone signs a
level off. The RTL is the frozen RTL with two changes, given in the
specification, section 7: the second is the frame tag of design review
R14, confined to the top.

| Level | Sign-off verdict | Failing items | Run |
|---|---|---|---|
| `lrp_part` | SIGNOFF PASS, 28 checks passed | none | [run 017](runs/017-release-1.1.rst) |
| `lrp_top` | SIGNOFF PASS, 29 checks passed | none | [run 017](runs/017-release-1.1.rst) |

**Closed.** Both levels are signed off: each passes every check of the
sign-off command that applies to it, in `func` and `shift` at SS, TT and
FF, within the locked outline goals, and the top's `levels` check finds
the partition's own run on the same GDS and RTL. Every project check
passes: flat timing across the levels, every item of the clock report,
the clock-trunk layer report at both levels (no trunk shape below the
trunk layers outside pin access), the SLVT share, the partition's placed
utilization and aspect, the channel widths, the four-state run and the
scan-shift run of all 137 chains. The clock-trunk report is clean since
the flow's trunk ECO stage ([run 016](runs/016-trunk-stacks.rst)), and
`signoff/pending` holds no row. R14 is fixed, and the review of that
change (R15 to R20) runs in CI as `make bench-review-r14`. Run 017 took
1 h 48 min on this machine (flows 7 min 49 s, then `make signoff`
1 h 40 min 31 s), and `make handoff` then collected the hand-off set of
both levels from it.

**Open.** Three mutants survive, partition draw 0 and top draws 4 and 101;
runs 011 and 013 give why no output at the ports can differ (argued, not
proved by the tool). R20 (a beat held on the DMA-in stream over `rst_n`)
is left to the host. Setup margin at SS is thin (+8.7 ps and +3.3 ps),
set by the input ports' budgets and the hold buffers they need
([run 014](runs/014-make-signoff.rst), section 3). Power and drop are
estimates, as the memories have only typical views. The DRC deck runs on
the windows that the sign-off command draws.

## Release 1.1

Release 1.1 is the design of commit 272c9f1, signed off in
[run 017](runs/017-release-1.1.rst), whose figures the targets table
below gives. It changes the layout only against release 1.0: the RTL,
the constraints, the pins, the outline and the blockages are the same,
and both levels' abstracts are identical. The new flow stage `trunk_eco`
lays every clock-trunk via stack below the trunk layers inside its tree
cell, so the clock-trunk layer report is clean at both levels. The top
was laid out anew on the partition's new views, so its figures differ from
release 1.0 by up to 10 ps in slack and 15 ps in insertion, all within
the limits (run 017, section 3 gives each loss and its cause). In the same clean clone the sign-off command then ran whole
on each level with `--release`: SIGNOFF PASS for `lrp_part` (29 checks)
and `lrp_top` (30 checks), each with its figures equal to those that run
017 recorded. `make handoff` collected the hand-off set from it (22 files,
221 MB, with a manifest). The chip team's notes are in `doc/integration.rst`.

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
017.

| Target | Limit | `lrp_part` | `lrp_top` | Run |
|---|---|---|---|---|
| Core clock at SS, setup slack | 941 ps, slack >= 0 | +8.7 ps | +3.3 ps | 017 |
| Hold slack at FF | >= 0 | +16.9 ps | +13.7 ps | 017 |
| Scan shift (10 ns), setup slack at SS | >= 0 | +4,640 ps | +418 ps | 017 |
| Flat timing across levels | >= 0 | func: setup +19.0 ps at SS, hold +14.5 ps at FF and +18.6 ps at SS; shift: setup +448 ps, hold +13.3 ps | | own |
| Event period (workload) | at most 1,844 cycles | 1,086 cycles at 3 candidates | | 017 |
| Skew inside a partition | 80 ps | 36.3 ps; 42.8 ps flat (own) | | 017, own |
| Skew across levels | 100 ps | | 52.5 ps (own, flat) | own |
| Insertion delay to every register | 595 ps | | 468.7 ps (own, flat) | own |
| Insertion inside a partition | 300 ps | 208.9 ps mean alone; 243.0 ps max flat | | 017, own |
| Insertion from `clk` to a partition pin | 250 ps | | 216.2 to 225.7 ps (own) | own |
| Port registers about their mean | 47 ps | 18.5 ps | 12.9 ps | 017 |
| Clock slew | 60 ps | 40.8 ps | 28.7 ps | 017 |
| Data slew | 120 ps | 81.8 ps worst | 89.4 ps worst | 017 |
| SLVT share | at most 28% | 2.6% | 8.2% | own |
| Static IR drop per rail | 0.8% partition, 1.2% top | 0.76% VDD, 0.75% VSS | 0.66% VDD, 0.64% VSS | 017 |
| Die area, locked goal | 21,000 um2 partition, 115,000 um2 top | 20,927 um2 (127.06 x 164.70 um) | 114,750 um2 (564.41 x 203.31 um) | 017 |
| Partition aspect | 1.3 | 1.301 | | own |
| Partition utilization, placed | 52 +- 1% | 51.98% placed; 58.0% routed, reported only | | own, 017 |
| Channels between partitions | at most 12 um | | 11.90 um | own |
| Scan chains | at most 300 flops, one clock | 28 chains of 288 to 289 | 24 `clk` chains of 258 to 259, 1 `reg_clk` chain of 73 | own (scan shift) |
| Routing layers | M1-M6 partition, M1-M7 top, power M8-M9 | none above M6 | none above M7 | 017 |
| Clock trunk layers | M5-M6 partition, M6-M7 top | none outside pin access (6,322 pin-access shapes) | none outside pin access (8,231 pin-access shapes) | own |
| Cells after synthesis | 24,000 planned per partition, 18,000 top | 26,267 | 18,050 | 017 |
| Power at the workload, TT | | 52.9 mW | 253.3 mW with the partitions | 017 |
| Coverage, lines and branches | 90% | 100%, 99.2% | 99.6%, 99.3% | 017 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 017 |
| DRC (kit deck), router violations | 0 | 0, 0 | 0, 0 | 017 |

Power and IR drop are estimates, because the SRAMs have only typical
views. The top's power counts its own cells and memories, and its drop
also carries the partitions' 52.9 mW each. The DRC deck runs on the
windows the sign-off command draws (45 of 221 in the partition, 240 of
1,197 at the top). `CANDIDATES` is 3, the accepted value whose first
synthesis came nearest the planned total of 114,000 cells
([run 001](runs/001-first-synthesis.rst)). The routed partition's
utilization is reported beside the placed figure that sizes the outline
(specification, section 1).

## Using the repository

The specification is `doc/specification.rst`, the ports, registers and
resets are in `doc/interface.rst`, and the floorplan, timing, integration
notes and the review table are beside them in `doc/`. The runs are in
`runs/`, with a table in `runs/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the four-state run, both review case sets, the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through placement, equivalence of that netlist with the RTL, early sign-off at both levels, and the floorplan check |
| `make bench` | All twelve bench runs in Verilator, as the sign-off command runs them |
| `make cases` | Regenerates the bench cases and the second review's cases from the reference model |
| `make bench-review` | The second review's six cases, outside the signed-off bench |
| `make bench-review-r14` | The frame-tag review's cases, generated from the model and run on the model and the bench |
| `make flow` | Synthesis and layout of both levels to GDS, and each level's hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command whole on each with `--record`, and runs the own checks |
| `make checks` | The own checks: flat timing, clocks, clock-trunk layers, SLVT share, geometry, scan shift |
| `make check-clock-layers` | The clock-trunk layer report of both levels, a hand-off file (`build/checks/clock_layers.rpt`) |
| `make handoff` | The hand-off set of both levels in `build/handoff`, with a manifest, after `make signoff` |
| `make pictures` | Layout pictures of both levels |

`bash .ci/run` installs what CI needs and calls `make ci`.

The build needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off. It also needs the synthesis, layout, simulation
and equivalence tools, OpenROAD, KLayout, ImageMagick for the pictures,
Verilator, Python 3 with NumPy and pytest, and the ASAP7 kit of
OpenROAD-flow-scripts under `$FLOW_HOME`. The tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst).
