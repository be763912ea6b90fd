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

**Release 1.5 is signed off by `make signoff`, passes the release bars
and is handed off.** It mends four RTL
faults of release 1.4 (a DMA-in stream that lost its last beats stopped
the block; a reset order let the register file do an access nobody
requested; the DMA-in ready assertion fired on a beat withdrawn in
reset; an event took 1,855 cycles at 6 candidates) and restores the
scope of the clock-trunk layer report and routing rule, each with a test
that fails before its mend and passes after it
([run 033](runs/033-release-1.5-faults.rst)). `make signoff` at commit
876f6d2, in a clean clone with an empty build folder, built both levels
from the RTL to GDS and views once, ran the sign-off command `signoff`
whole with `--record` on the four configurations `lrp_part`,
`lrp_part_1125`, `lrp_top` and `lrp_top_1125`, then the four-state run,
every own check at both grades and the 1,025-column review case, and
ended with exit status 0 in 1 h 11 min 51 s
([run 035](runs/035-make-signoff-1.5.rst)). Its first run at commit
7ea4235 ([run 034](runs/034-make-signoff-1.5.rst)) failed the own clock
check at one top leaf buffer (60.8 ps against 60 ps at SS); the routed
ECO now gives that net's driver the strong cell, and the check reads
57.7 ps. On the same layouts, from a clone of commit 5955b35 whose flow
inputs equal 876f6d2's, the sign-off command passed the release bars
(`--release`) on all four configurations with every recorded figure
equal to run 035's, and `make handoff` collected the hand-off set (28
files and a manifest; [run 036](runs/036-release-1.5.rst)). SIGNOFF
PASS alone signs a configuration off.

| Level | 1.0625 GHz (941 ps) | 1.125 GHz (888 ps) | Release bars |
|---|---|---|---|
| `lrp_part` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks, record 16 of 16, at each grade |
| `lrp_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, record 17 of 17, at each grade |
| Own checks | all pass (flat timing, clocks, clock-trunk layers, SLVT, geometry, scan shift, four-state, the wrap case) | all pass | |

**Closed.** Both levels pass every check of the sign-off command at both
grades, in `func` and `shift` at SS, TT and FF, within the locked outline
goals, on one layout a level. A DMA-in read ends after 65,536 cycles
with no beat, sets `STATUS.DMI_ERR` and leaves the later frames right
(`make bench-dmi-loss`, 23 of 23). The register file takes a request
only while a `clk` copy of `reg_rst_n` is high, and the request fields
hold while the request crosses (`make bench-reset-order`, 6 of 6, and 3
of 3 in four states). The DMA-in ready assertion passes a beat
withdrawn in reset and reports one withdrawn outside it
(`make bench-dmi-reset`). At 6 candidates no event takes over 1,824
cycles (steady 1,775; `make bench-period`); at 3 candidates the period
is 1,086 cycles. Every clock net above the leaf buffers is a
trunk net in the flow's routing rule and in the clock-trunk layer
report (119 in the partition, 112 at the top), and none has a segment
below the trunk layers outside pin access; the top's nets drop onto the
partitions' `clk` pins inside their outlines, through an M6 opening
that the partition keeps in its layout and abstract. The clock
transition at SS reads at most 57.7 ps at the top and 49.1 ps in the
partitions in the own clock report.

**Open.**
- The partition's setup at SS at 888 ps is +2.1 ps (release 1.4:
  +6.3 ps), on the port path `edge_w_in[13]` into `rows_q[0][13]`, whose
  budget follows the tree that the wider trunk rule changed. Its hold at
  FF is +8.0 ps on the edge-row inputs, below the flow's 15 ps hold
  margin, which that setup leaves no room to reach.
- The top's hold at FF (+10.3 ps) binds on the event-bus landing, whose
  budget follows the reference register's arrival while the landing
  registers sit on their own branch; it moved by up to 9 ps from tree to
  tree in run 033's trials.
- Against release 1.4 the flat clock report reads more skew across the
  levels (84.5 ps against 54.0 ps, limit 100 ps), more insertion to
  every register (481.0 ps against 454.4 ps, limit 595 ps), the
  partitions' clock pins spread from 204.4 to 222.2 ps (206.5 to
  209.8 ps) and a clock transition of 57.7 ps at the top (55.4 ps). All
  pass. Traced in [run 037](runs/037-clock-figures-traced.rst): the
  top's tree stage holds no bound on the four partition pins among
  themselves, and their spread follows the netlist (3.3 ps in release
  1.4, 28.3 ps with release 1.4's flow and release 1.5's RTL, 17.8 ps in
  release 1.5); the latest registers sit behind the collect banks' clock
  gates, one gate on a later leaf and the other's branch on a long net.
  Why release 1.5's tree stage starts about 30 ps later than the hybrid's
  was not traced. A step that holds the pins and the gated branches was
  not tried.
- The DMA-in read's time-out branch is not reached by the signed-off
  bench, so the top's line coverage is 99.3% (release 1.4: 99.6%). The
  time-out puts a rule on the host, given in interface specification,
  section 3.3, and integration notes, section 8: it bounds every gap
  from the frame's first event beat to the last record offered, the
  gaps between two columns' records included.
- The three surviving mutants (partition draw 0, top draws 4 and 101)
  ended undecided in a bounded equivalence attempt, so they rest on the
  argument of runs 011 and 013, which has one unchecked point for top
  draw 4 (run 031, section 5).
- The review case `prior_off_after` gives the same outputs whether
  `PRIOR_EN` is high or low in its first frame.
- R20 (a beat held on the DMA-in stream over `rst_n`) is left to the host.
- The sign-off command holds the clock transition limit at the
  registers' clock pins at TT, and its electrical check judged the gated
  memory clock nets as data (120 ps). The project's clock report stands
  in at SS on every clock pin, but does not run at TT or FF.
- The top's stronger-driver step at the tree stage stays off, since it
  cost the event-bus landing its hold at FF (run 031); only the routed
  ECO changes a top clock driver.
- The grid change that would give every row end beside a memory its own
  via stack was found and tried in release 1.4 but not taken.
- Power and drop are estimates, as the memories have only typical views.
  The DRC deck runs on the windows that the sign-off command draws.
- An older release's commit meets today's lock check only with its own
  release's limits and bench (design review, R27).

## Release 1.5

Release 1.5 is the design of commit 876f6d2, whose `make signoff` is
[run 035](runs/035-make-signoff-1.5.rst) and whose release runs and
hand-off are [run 036](runs/036-release-1.5.rst). Release 1.5 builds
from commit 876f6d2 with `make signoff`. Against release 1.4 it changes:

| Change | Why | Test | Run |
|---|---|---|---|
| `lrp_dmi` ends a column read after 65,536 cycles with no beat, with `DMI_ERR` | a stream that lost its last beats stopped the block | `make bench-dmi-loss`: 2 of 23 pass before, 23 of 23 after | 033 |
| `lrp_regs` takes a request only while a `clk` copy of `reg_rst_n` is high; `lrp_reg_if` holds the request fields across the crossing | a reset order gave writes nobody requested (PEAK_MIN 0x7FF, AMB_TOL 0xABCD) | `make bench-reset-order`: 5 of 6 fail before, 6 of 6 pass after; four states 3 of 3 after | 033 |
| The DMA-in ready assertion judges ready without valid four cycles late, and only without a reset by then | it fired on a beat withdrawn in reset | `make bench-dmi-reset`: 172 failures before, 2 of 2 pass after | 033 |
| `lrp_score` reads a pixel's peak pair beside the last neighbour of the pixel before; `lrp_gate` lets column 3's read go ahead of column 0's scoring | event 3 took 1,855 cycles at 6 candidates | `make bench-period`: fails before, events at most 1,824 after | 033 |
| One trunk-net definition in the flow's routing rule and the clock-trunk report; M6 kept open over the partition's `clk` pin | the report and rule left out the memory gates' parent nets and the partition pin nets | the corrected report failed on release 1.4's layouts (391 and 304 shapes) and passes on 1.5's | 033 |
| The routed ECO gives a top trunk net whose slowest load reads over 56 ps at SS the strong driver | 60.8 ps at one top leaf buffer in run 034 | own clock check: 60.8 ps before, 57.7 ps after | 034, 035 |

## Release 1.4

Release 1.4 is the design of commit 9bc4f4c, whose `make signoff` is
[run 032](runs/032-make-signoff-1.4.rst); its release bars and hand-off
were not run, and release 1.5 replaces it. Against release 1.3 it
changes the flow and the project's own checks only:

| Change | Why | Run |
|---|---|---|
| Routed timing (the ECO, the final report, the timing views and the hand-off SPEF) reads the open extractor's SPEF with the kit's via resistances | the layout tool's own extraction read the top's hold at FF 4.1 ps better than sign-off | 031 |
| At most one memory clock gate on a parent clock net in the partition | four gates on one net read 63.3 ps at SS | 031 |
| The strongest clock buffer on partition clock nets above the leaves whose slowest load reads over 45 ps | the partition's worst clock pin, 52.3 to 49.2 ps | 031 |
| Clock cells more than 3 um from a via stack at the partition's row ends move onto it | the partition's drop at 888 ps, 0.803% to 0.57% on VSS | 031 |
| The flat check takes the top's resolved constraints, the kit's via resistances and the mended clock-gate libraries | its hold read 16 ps below the top's sign-off | 030 |
| The clock report gives the worst clock pin of each level | the partition's pin was hidden behind the top's | 031 |
| A settings bench runs the three review cases that ran on the model only | the cases ran on no RTL | 031 |
| `make prove-survivors` tries to prove the survivors equal from reset | all three ended undecided | 031 |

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
whole runs of run 035. Run 032's figure (release 1.4) follows in
brackets where release 1.5 moved it.

| Target | Limit | `lrp_part` | `lrp_top` | Run |
|---|---|---|---|---|
| Core clock at SS, setup slack | 941 and 888 ps, slack >= 0 | 941: +55.1 ps (+59.3); 888: +2.1 ps (+6.3) | 941: +28.6 ps (+28.8); 888: +9.6 ps (+9.8) | 035 |
| Hold slack at FF | >= 0, both grades | +8.0 ps (+7.1) | +10.3 ps | 035 |
| Hold slack at SS | >= 0, both grades | +38.8 ps (+32.7) | +25.4 ps (+26.7) | 035 |
| Scan shift (10 ns), setup slack at SS | >= 0 | +4,688 ps (+4,687) | 941: +429 ps (+447); 888: +376 ps (+394) | 035 |
| Flat timing across levels | >= 0 | func: setup +28.6 ps at 941 ps and +9.6 ps at 888 ps, hold +25.4 ps at SS and +10.3 ps at FF; shift: setup +429.1 ps and +376.1 ps, hold +25.4 ps at SS and +10.3 ps at FF, equal to the top's sign-off | | own |
| Event period (workload) | at most 1,844 cycles | 1,086 cycles at 3 candidates; at 6 candidates at most 1,824 and 1,775 steady (1,855 and 1,806) | | 035, 033 |
| Skew inside a partition | 80 ps | 44.9 ps (44.4); 51.0 ps flat (own, 50.4) | | 035, own |
| Skew across levels | 100 ps | | 84.5 ps (own, flat; 54.0) | own |
| Insertion delay to every register | 595 ps | | 481.0 ps (own, flat; 454.4) | own |
| Insertion inside a partition | 300 ps | 201.4 ps mean alone (203.0); 243.5 ps max flat (own, 244.5) | | 035, own |
| Insertion from `clk` to a partition pin | 250 ps | | 204.4 to 222.2 ps (own; 206.5 to 209.8) | own |
| Port registers about their level's mean | 47 ps at 941, 44 ps at 888 | 23.9 ps (23.1); 26.7 ps flat per copy (own, 25.9) | 18.8 ps (20.2); 23.1 ps (own, 17.8); 39.2 ps about all `clk` registers, not judged | 035, own |
| Clock slew | 60 ps | 37.4 ps at registers, TT (36.6); 49.1 ps at SS on every clock pin (own, 49.8) | 28.6 ps at registers, TT (28.8); 57.7 ps at SS on every clock pin (own, 55.4) | 035, own |
| Data slew | 120 ps | 79.0 ps worst | 106.3 ps worst (101.1) | 035 |
| SLVT share | at most 28% | 4.3% | 7.6% (8.0%) | own |
| Static IR drop per rail | 0.8% partition, 1.2% top | 941: 0.53% VDD, 0.54% VSS (0.52, 0.54); 888: 0.56%, 0.57% | 941: 0.58%, 0.62% (0.57, 0.62); 888: 0.62%, 0.66% (0.61, 0.65) | 035 |
| Power at the workload, TT | reported at each grade | 941: 36.7 mW (36.6); 888: 38.8 mW (38.7) | 941: 169.1 mW with the partitions (168.6); 888: 178.8 mW (178.4) | 035 |
| Die area, locked goal | 21,000 um2 partition, 115,000 um2 top | 20,927 um2 (127.06 x 164.70 um) | 114,750 um2 (564.41 x 203.31 um) | 035 |
| Partition aspect | 1.3 | 1.301 | | own |
| Partition utilization, placed | 52 +- 1% | 52.04% placed; 57.54% routed, reported only | | own, 035 |
| Channels between partitions | at most 12 um | | 11.90 um | own |
| Scan chains | at most 300 flops, one clock | 28 chains of 288 to 289 | 24 `clk` chains of 258 to 259, 1 `reg_clk` chain of 73 | own (scan shift) |
| Routing layers | M1-M6 partition, M1-M7 top, power M8-M9 | none above M6 | none above M7 | 035 |
| Clock trunk layers | M5-M6 partition, M6-M7 top | 119 trunk nets, none outside pin access (7,379 pin-access shapes) | 112 trunk nets, none outside pin access (9,206 pin-access shapes) | own |
| Cells after synthesis | 24,000 planned per partition, 18,000 top | 26,272 | 18,205 (17,937) | 035 |
| Coverage, lines and branches | 90% | 100%, 99.2% | 99.3%, 99.1% (99.6%, 99.3%) | 035 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 035 |
| DRC (kit deck), router violations | 0 | 0, 0 | 0, 0 | 035 |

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
| `make ci` | The test command, in four lanes side by side: model tests, the four-state run, both review case sets, the frame-tag review's two `PRIOR_EN` cases on the settings bench, the memory-edge bench, the DMA-in host, reset-order and event-period benches, the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through placement, equivalence of that netlist with the RTL, early sign-off at both levels and both speed grades, and the floorplan check |
| `make bench` | All twelve bench runs in Verilator, as the sign-off command runs them |
| `make cases` | Regenerates the bench cases and the second review's cases from the reference model |
| `make bench-review` | The second review's six cases, outside the signed-off bench |
| `make bench-review-r14` | The frame-tag review's cases, generated from the model and run on the model and the bench |
| `make bench-review-r14-rtl` | The frame-tag review's two cases that change `PRIOR_EN` twice, generated from the model and run on the settings bench (`tb/lrp_tb_settings.sv`), which writes the registers between frames |
| `make bench-review-wrap` | The frame-tag review's 1,025-column case, generated into `build/review_wrap` and run on the settings bench |
| `make bench-dmi-loss` | The DMA-in host bench: frame 0's last record beats lost, offered stored or early, then every later frame checked against the model and `STATUS` read (`tb/lrp_tb_dmi_loss.sv`) |
| `make bench-dmi-reset` | The DMA-in host bench's beats withdrawn as `rst_n` falls, and once outside reset, which the ready assertion must report |
| `make bench-reset-order` | The register port across power-up and the reset orders of the integration notes, every register read against its reset value (`tb/lrp_tb_reset_order.sv`); `make bench-reset-order-4state` runs it in four states |
| `make bench-period` | Every event of two 12-column frames timed at the pins against 1,844 cycles, and the outputs against the model, at 3 and 6 candidates (`tb/lrp_tb_period.sv`) |
| `make bench-memory` | The bench runs and review cases with memory-edge checks and memory models that scramble the read port on idle cycles (`verif/`) |
| `make flow` | Synthesis and layout of both levels to GDS against the 1.125 GHz grade, and each level's hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode at each grade. Routed timing reads the open extractor's parasitics, as sign-off does |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command whole with `--record` on `lrp_part`, `lrp_part_1125`, `lrp_top` and `lrp_top_1125`, then the four-state run, the own checks at both grades and `make bench-review-wrap` |
| `make checks` | The own checks: flat timing at both grades, clocks at both grades (skew, insertion, each level's port registers about its own mean, transition on every clock net at SS), clock-trunk layers, SLVT share, geometry, scan shift |
| `make clock-trace` | The clock path to each partition's `clk` pin, to the earliest and latest registers and to the latest register behind each top clock gate, stage by stage at SS, from the layouts that `make checks` read (`build/checks/clock_trace_<grade>.rpt`); it judges nothing |
| `make check-clock-layers` | The clock-trunk layer report of both levels, a hand-off file (`build/checks/clock_layers.rpt`) |
| `make prove-survivors` | The sequential equivalence attempt, from reset, of each surviving mutant's level against the RTL (about 45 minutes; passes only if all three are proved, [run 031](runs/031-release-1.4-causes.rst)) |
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
