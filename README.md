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

The figures below come from the layouts of commit 5bb9884 (partition)
and commit 4ba517d (top), at the frozen RTL (RTL freeze at commit
a627a8e, with one change since, given in the specification, section 7).
Both levels were built from synthesis to GDS by `make flow` and run
whole through the sign-off command `signoff`, whose SIGNOFF PASS alone
signs a level off. Their figures are in `runs/signoff.csv` from commit
49bd0a8 on.

| Level | Sign-off verdict | Failing items | Run |
|---|---|---|---|
| `lrp_part` | SIGNOFF PASS, 27 checks passed | none | [run 011](runs/011-closure-signoff.rst) |
| `lrp_top` | SIGNOFF PASS, 29 checks passed | none | [run 011](runs/011-closure-signoff.rst) |

**Closed.** Both levels are signed off: each passes every check of the
sign-off command that applies to it, in `func` and `shift` at SS, TT and
FF, and the top's `levels` check finds the partition's own run on the
same GDS and RTL. The project's own checks pass flat timing across the levels, every item
of the clock report (skew, insertion inside a partition, to a partition
pin and to every register, port spread), the SLVT share, the partition's
aspect, the channel widths, the four-state run and the scan-shift run of
all 137 chains. Both levels' hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, SDC of each mode) are built by `make flow`.

**Open.** Two targets of the project's own checks are missed, and
stand with their figures in `signoff/pending`: clock-trunk segments below
the trunk layers at both levels (pin access at the tree's buffers and
clock gates, 1,646 segments in the partition and 2,472 at the top), and
the routed partition's utilization (58.0% against the 52% it is placed
at). Three mutants survive the bench, one in the partition's draw and two
in the top's; run 011 gives why no output at the ports can differ for
each. The bench takes 30 to 38 s of its 40 s budget, since one run holds
a 513-column frame. Power and drop are estimates, as the memories have
only typical views. Of the four cases of the plan's second review, three
did not hold and one stands open as R14 of the design review: after a
framing error shortens a frame, the next frame waits for good on DMA-in
reads of columns that were never written. Its case is a listed miss of
`make bench-review`, and its fix needs an RTL change after the freeze.

## Targets and results

The table gives each target of the specification against the measured
result and the run that measured it. "Own" marks the project's own
checks in `scripts/`, run by `make checks` on the layouts of run 011.

| Target | Limit | `lrp_part` | `lrp_top` | Run |
|---|---|---|---|---|
| Core clock at SS, setup slack | 941 ps, slack >= 0 | +5.7 ps | +8.1 ps | 011 |
| Hold slack at FF | >= 0 | +17.0 ps | +11.7 ps | 011 |
| Scan shift (10 ns), setup slack at SS | >= 0 | +4,660 ps | +453 ps | 011 |
| Flat timing across levels, func | >= 0 | setup +23.3 ps at SS, hold +15.9 ps at FF and +28.3 ps at SS | | own |
| Event period (workload) | at most 1,844 cycles | 1,086 cycles at 3 candidates | | bench, 011 |
| Skew inside a partition | 80 ps | 34.2 ps; 41.3 ps flat (own) | | 011, own |
| Skew across levels | 100 ps | | 51.4 ps (own, flat) | own |
| Insertion delay to every register | 595 ps | | 429.2 ps (own, flat) | own |
| Insertion inside a partition | 300 ps | 207.4 ps mean alone; 241.9 to 243.0 ps max flat | | 011, own |
| Insertion from `clk` to a partition pin | 250 ps | | 176.4 to 186.8 ps (own) | own |
| Port registers about their mean | 47 ps | 18.6 ps | 12.4 ps | 011 |
| Clock slew | 60 ps | 40.4 ps | 27.7 ps | 011 |
| Data slew | 120 ps | 81.7 ps worst | 109.1 ps worst | 011 |
| SLVT share | at most 28% | 2.9% | 8.9% | own |
| Static IR drop per rail | 0.8% partition, 1.2% top | 0.77% VDD, 0.72% VSS | 0.65% VDD, 0.63% VSS | 011 |
| Partition aspect | 1.3 | 1.301 | | own |
| Partition utilization | 52% | 51.98% placed, 58.0% routed (miss) | | flow, own |
| Channels between partitions | at most 12 um | | 11.90 um | own |
| Scan chains | at most 300 flops, one clock | 28 chains of 288 to 289 | 24 `clk` chains of 256 to 257, 1 `reg_clk` chain of 73 | own (scan shift) |
| Routing layers | M1-M6 partition, M1-M7 top, power M8-M9 | none above M6 | none above M7 | 011 |
| Clock trunk layers | M5-M6 partition, M6-M7 top | 1,646 pin-access segments below M5 (miss) | 2,472 pin-access segments below M6 (miss) | own |
| Die | | 127.06 x 164.70 um | 564.41 x 203.31 um | 011 |
| Cells after synthesis | 24,000 planned per partition, 18,000 top | 26,267 | 17,867 | 011 |
| Power at the workload, TT | | 52.9 mW | 253.3 mW with the partitions | 011 |
| Coverage, lines and branches | 90% | 100%, 99.2% | 99.9%, 99.4% | 011 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 011 |
| DRC (kit deck), router violations | 0 | 0, 0 | 0, 0 | 011 |

Power and IR drop are estimates, because the SRAMs have only typical
views. The top's power counts its own cells and memories, and its drop
also carries the partitions' 52.9 mW each. `CANDIDATES` is 3, the
accepted value whose first synthesis came nearest the planned total of
114,000 cells ([run 001](runs/001-first-synthesis.rst)).

## Using the repository

The specification is `doc/specification.rst`, the ports, registers and
resets are in `doc/interface.rst`, and the floorplan, timing, integration
notes and the review table are beside them in `doc/`. The runs are in
`runs/`, with a table in `runs/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the four-state run, the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through placement, equivalence of that netlist with the RTL, early sign-off at both levels, and the floorplan check |
| `make bench` | All twelve bench runs in Verilator, as the sign-off command runs them |
| `make cases` | Regenerates the bench cases and the review cases from the reference model |
| `make bench-review` | The second review's six cases, outside the signed-off bench, with one listed miss |
| `make flow` | Synthesis and layout of both levels to GDS, and each level's hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command on each, and runs the own checks |
| `make checks` | The own checks: flat timing, clocks, clock layers, SLVT share, geometry, scan shift |
| `make pictures` | Layout pictures of both levels |

`bash .ci/run` installs what CI needs and calls `make ci`.

The build needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off. It also needs the synthesis, layout, simulation
and equivalence tools, OpenROAD, KLayout, ImageMagick for the pictures,
Verilator, Python 3 with NumPy and pytest, and the ASAP7 kit of
OpenROAD-flow-scripts under `$FLOW_HOME`. The tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst).
