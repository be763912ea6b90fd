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

The figures below come from commit 87e0662, the layout of both levels at
the frozen RTL (RTL freeze at commit a627a8e, with one change since,
given in the specification, section 7). Both levels were built from
synthesis to GDS by `make flow` and run whole through the sign-off
command `signoff`, whose SIGNOFF PASS alone signs a level off.

| Level | Sign-off verdict | Failing items | Run |
|---|---|---|---|
| `lrp_part` | SIGNOFF PASS, 27 checks passed | none | [run 010](runs/010-final-signoff.rst) |
| `lrp_top` | SIGNOFF FAIL, 27 checks passed | `ir`: static drop 3.88% on VDD and 3.28% on VSS against 1.2%. `levels` showed open because the run began while the partition's run was still writing its report; a `--only levels` run afterwards passes | [run 010](runs/010-final-signoff.rst) |

**Closed.** Function (bench, gate-level runs from four starts, coverage,
mutants), equivalence and the RTL match, crossings, structure, timing in
both modes at SS, TT and FF, clocks, electrical limits, placement,
routing and LVS pass at both levels, and the partition passes every
check of the command.

**Open.** The design is not signed off as a whole. The top's static drop
at its ring memories is over its share, and the project's own checks
miss three targets: insertion inside a partition (335 to 339 ps against
300 ps in flat timing), clock-trunk segments below the trunk layers
(pin access at the buffers, at both levels), and the routed partition's
utilization (58.3% against the 52% it is placed at). Each stands with
its figure and cause in `signoff/pending`, and the runs record the
attempts behind them. The top's mutant draw at the last RTL meets its
bars but leaves five survivors (listed in run 010), which still need
better tests, and the top's own LEF and Liberty views and both levels'
SPEF are not yet written by make.

## Targets and results

The table gives each target of the specification against the measured
result and the run that measured it. "Own" marks the project's own
checks in `scripts/`, run by `make checks` on the layouts of run 010.

| Target | Limit | `lrp_part` | `lrp_top` | Run |
|---|---|---|---|---|
| Core clock at SS, setup slack | 941 ps, slack >= 0 | +8.8 ps | +8.5 ps | 010 |
| Hold slack at FF | >= 0 | +15.4 ps | +15.0 ps | 010 |
| Scan shift (10 ns), setup slack at SS | >= 0 | +4,648 ps | +384 ps | 010 |
| Flat timing across levels, func | >= 0 | setup +15.4 ps at SS, hold +15.2 ps at FF and +22.3 ps at SS | | own |
| Event period (workload) | at most 1,844 cycles | 1,086 cycles at 3 candidates | | bench, 010 |
| Skew inside a partition | 80 ps | 33.9 ps; 37.2 ps flat (own) | | 010, own |
| Skew across levels | 100 ps | | 68.6 ps (own, flat) | own |
| Insertion delay to every register | 595 ps | | 520.0 ps (own, flat) | own |
| Insertion inside a partition | 300 ps | 296.5 ps mean alone; 335 to 339 ps max flat (miss) | | 010, own |
| Insertion from `clk` to a partition pin | 250 ps | | 149.7 to 184.4 ps (own) | own |
| Port registers about their mean | 47 ps | 18.2 ps | 14.1 ps | 010 |
| Clock slew | 60 ps | 38.2 ps | 24.9 ps | 010 |
| Data slew | 120 ps | 87.6 ps worst | 90.6 ps worst | 010 |
| SLVT share | at most 28% | 2.7% | 8.2% | own |
| Static IR drop per rail | 0.8% partition, 1.2% top | 0.69% VDD, 0.72% VSS | 3.88% VDD, 3.28% VSS (miss) | 010 |
| Partition aspect | 1.3 | 1.301 | | own |
| Partition utilization | 52% | 51.98% placed, 58.3% routed (miss) | | flow, own |
| Channels between partitions | at most 12 um | | 11.90 um | own |
| Scan chains | at most 300 flops, one clock | 28 chains of 288 to 289 | 24 `clk` chains of 256 to 257, 1 `reg_clk` chain of 73 | own (scan shift) |
| Routing layers | M1-M6 partition, M1-M7 top, power M8-M9 | none above M6 | none above M7 | 010 |
| Clock trunk layers | M5-M6 partition, M6-M7 top | 1,874 pin-access segments below M5 (miss) | 2,498 pin-access segments below M6 (miss) | own |
| Die | | 127.06 x 164.70 um | 564.41 x 203.31 um | 010 |
| Cells after synthesis | 24,000 planned per partition, 18,000 top | 26,267 | 17,886 | 010 |
| Power at the workload, TT | | 52.8 mW | 41.8 mW | 010 |
| Coverage, lines and branches | 90% | 100%, 99.2% | 99.9%, 99.4% | 010 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 27 of 30, 18 of 20 | 010 |
| DRC (kit deck), router violations | 0 | 0, 0 | 0, 0 | 010 |

Power and IR drop are estimates, because the SRAMs have only typical
views. `CANDIDATES` is 3, the accepted value whose first synthesis came
nearest the planned total of 114,000 cells
([run 001](runs/001-first-synthesis.rst)).

## Using the repository

The specification is `doc/specification.rst`, the ports, registers and
resets are in `doc/interface.rst`, and the floorplan, timing, integration
notes and the review table are beside them in `doc/`. The runs are in
`runs/`, with a table in `runs/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the four-state run, the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through placement, equivalence of that netlist with the RTL, early sign-off at both levels, and the floorplan check |
| `make bench` | All twelve bench runs in Verilator, as the sign-off command runs them |
| `make cases` | Regenerates the bench cases from the reference model |
| `make flow` | Synthesis and layout of both levels to GDS and the partition's views |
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
