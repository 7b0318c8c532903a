# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Routed block of closing-2 (commit e5b7982), the layout of Release 1.0, whose wiring Release 1.1 changes in 32 nets: the four partitions in the west column behind the port buffer rows, the top's logic and its two SRAMs to the east](doc/mbt_top_routed.png)

## Status

**Release 2.0** is commit 61f9547, the compact derivative: Release 1.1's
function (the frozen RTL with ECO 1's patches, synthesized again) on
Release 1.0's partition, laid out anew in a narrower strip. Its die is
2,081.12 x 3,043.34 um, 6,333,556 um2, 5.9% under Release 1.0's
6,730,894 um2. Its own configuration (`signoff/mbt_top_compact.toml`: the
locked limits, a goal of at most 6,050,000 um2, the partition as a black box
on its release run) gives **SIGNOFF OPEN** in run compact-signoff-1
(`--record`, 29 checks pass): the only open item is that goal, 4.7% over,
which stands in `signoff/pending`. Its release run at that commit,
compact-release-1 (`--release`), gives **SIGNOFF FAIL** on the same goal
alone, since a release allows nothing open: 30 checks pass and the record
matches in 20 of 20 figures. Four floorplan plans at the goal's outline
overflowed at global route, and the narrowest strip that routes is 560 um
instead of 691.6 um, where the nets across the worst cut take 67% of the free
vertical tracks (`runs/compact-cuts.rst`, `runs/compact-plans.rst`). Meeting
the goal needs about 254 fewer nets across that cut, which only an RTL
change gives, and this release changes no RTL.

![Routed compact derivative, compact-1, before fill: the partitions in the west column, the strip of 560 um with both SRAMs at its ends](doc/compact_routed.png)

Closed on Release 2.0 (compact-1 layout, compact-signoff-1 and
compact-1-checks unless named):

- every sign-off check but the area goal: setup +0.117 ns, hold +0.114 ns in
  every mode and corner, port budgets, slew, capacitance, fanout, DRC with
  density over the merged block, antenna, LVS, equivalence, crossings, IR
  0.87% with five taps per rail on the new edges, power 152.6 mW, coverage,
  mutants, the bench and gate-level runs, latency 9, interval 4, update 417
  cycles;
- the project's checks on its layout: scan shift through all 24 chains,
  reset state, synchronous reset, flat timing (+0.112 ns, +0.117 ns), flat
  IR at 1.25 x peak with each partition copy at its own power (14.16 mV on
  VSS, an estimate), the bench on the final netlists with BIST of all ten
  SRAMs from the TAP and `tck` parked across a failing run, spares within
  105.3 um, decap 94.5%, layers, and the floorplan targets (keep-outs, pin
  sides and layers, SRAM corners, strip width);
- the kit's extra DRC rules on the top for the first time: run
  compact-drc-1 (`make compact-drc-extra`, its own configuration with
  the extra rules on and a patience of 12) ran 862 rules with density on the
  derivative's merged GDS in 60 min, beside the record run, with no marker
  (`runs/compact-drc-1.txt`);
- its hand-off views in `build/views_compact/mbt_top`, and four of the five
  view checks (GDS, abstract pins, constraints at 18 mode corners, the top's
  models against flat timing within -0.050/+0.039 ns);
- the fresh review of the new floorplan, C1 to C6 in `doc/design_review.rst`.
- a clean build of 61f9547 (clean-2, `runs/clean-2.rst`): in a fresh clone with
  an empty build folder, `make signoff` and `make eco-all` rebuilt Release 1.0
  and Release 1.1 with every DEF and netlist equal by SHA-256 to the
  releases' builds, and `make compact-all` rebuilt compact-1 the same way,
  with the sign-off, checks and view results above.
- CI in a fresh clone with no home folder, its floorplan step holding the
  derivative's placed top: ci-7 at 8c612f5, ci-8 at a3884e0 and ci-9 at
  c1dd159, 7 of 7 steps each in about 17 min.

Open on Release 2.0:

- the area goal, as above;
- the view check of the partition's models inside the derivative
  (views_liberty) fails at the slow corner on hold, 43 ps optimistic
  against its bound of 40 ps, at pins with 2.2 ns of hold slack. The path
  analysis of compact-views-2 (`runs/compact-views-2.rst`) found the cause
  in the partition's clock pin: the top's leaf inverter sees the 0.23 pF of
  the partition's internal clock wire lumped at the pin through the model,
  but behind that wire's resistance flat, so through the model each copy's
  clock, and every output it launches, arrives 40 to 46 ps later. Every
  copy reads 36 to 42 ps of optimism on its outputs (1,000 pins above
  30 ps), `u_part0` the most; Release 1.0 passed the same check at 39.8 ps
  on the same term.
  The cure is a first clock buffer at the partition's clock pin: trial
  clock-entry-1 (`make trial-clock-entry`) put one on a copy of the routed
  partition, and the check then read the model within -3 to +5 ps of flat
  in every mode and corner. It changes the hardened partition, which this
  release holds, so the trial partition is not signed off or used. The 600 um wire
  from `corr_i[32]` that the README named before is not the cause, and the
  slice fences of trial s1 were tried on that wrong account;
- as in Release 1.1, the partition's mutants stand at 26 of 30, the review's
  hazards E1 and E3 rest on reading, and the timing models cannot hold the
  reset bounds that ignore clock latency.

**Release 1.1** is commit a88075b. It is Release 1.0 with ECO 1,
which fixes the BIST status capture for a tester that parks `tck` while BIST
runs: the core now owes each status update until the TAP has taken the last
one, so updates can no longer cancel. ECO 1 is a metal-only change of the
released top, made by script on its `6_eco` database: 14 spare cells (3 scan
flops, 4 NAND, 7 NOR) near the BIST controller, no cell added, moved,
resized or removed, the partitions untouched, and only the 32 touched nets
routed while every other wire is held. Its own configuration
(`signoff/mbt_top_eco.toml`: the same locked limits, the release layout as
the frozen start, the partition as a black box on its release run) gives
**SIGNOFF PASS** in run eco-2 (`--record`, 31 checks, 33 nets rerouted
against at most 40, setup +0.295 ns, hold +0.101 ns) and in run
eco-release-1 (`--release`, 32 checks, record 20 of 20). The project's checks and the view checks pass
on the patched layout (`runs/eco-2.rst`). The RTL and bench changes are the
patches in `eco/`; the committed RTL, bench, constraints and flow scripts of
Release 1.0 are unchanged.

**Release 1.0** is commit eddbb3a. Both levels have **SIGNOFF PASS**
from the sign-off command's `--release` runs (part-release-2 and
top-release-1, run release-1), on the layouts of closing-2: one
`make signoff` from a clean clone with an empty build folder, whose
`--record` runs (part-signoff-7, top-signoff-7) also passed and whose record
`runs/signoff.csv` is committed. The hand-off views and their checks, and
the project's own checks, pass on the same layouts. `signoff/pending` is
empty. RTL is frozen at commit d0b4705.

Closed:

- sign-off of both levels with the release bars (part-release-2,
  top-release-1): setup, hold, recovery and removal in every mode and
  corner, port budgets, slew, capacitance, fanout, DRC with density over
  the merged block, antenna, LVS, equivalence, crossings, IR, power,
  coverage, mutants, the bench and gate-level runs, outlines, cell counts
  and the record;
- sign-off of ECO 1 on the patched top with the same bars (eco-2 and
  eco-release-1), with the frozen ports, pins, pin order, outline and base
  layers of the release and the ECO's own targets on cells and nets;
- the hand-off views of both levels and their five checks, inside
  `make signoff` (views-3), and of the patched top (eco-views-2): GDS,
  abstract pins, constraints read back, the partition's models and the
  top's models of func and shift mode against flat timing
  (`doc/integration.rst`);
- the project's own checks (closing-2, release-1): utilization, spares,
  decap, layers, scan shift through all 24 chains, reset state, synchronous
  reset of the crossing registers, flat timing, flat IR with each partition
  copy at its own power, and the bench on the final netlists with BIST of
  all ten SRAMs from the TAP;
- the project's checks on the patched top (eco-2-checks): scan shift, reset
  state, synchronous reset, and the gate-level bench with `tck` parked
  across a failing BIST run;
- CI in a fresh clone with no home folder (ci-4 at a88075b and ci-5 at
  c56e27b, 7 of 7 steps each).

Open, with their figures and causes:

- the kit's extra DRC rules: the command leaves them out of a release of
  more than 10,000 cells, so no release run ran them; the partition's
  record run (part-signoff-7) ran them and passed, and the top's
  configurations leave them out in every run, because their front-end deck
  ended without a report after more than three hours on the flat top
  (top-signoff-3);
- the partition's mutants stand at 26 of 30 (bar 85%), with four survivors
  argued in `doc/verification.rst`; the top's at 28 of 30;
- Release 1.0 keeps the stopped-`tck` fault: if `tck` stops for a whole
  BIST run, its TAP keeps the old status word (`doc/verification.rst`).
  Release 1.1 fixes it;
- ECO 1: the review's hazards E1 and E3 (`doc/design_review.rst`): a capture
  that falls on a change of the word can take a mix, which the owed move
  corrects on the sixth or seventh `tck` edge, so the interface asks for the
  eighth; this case was found by reading and is not simulated. The three new
  flip-flops are on no scan chain;
- ECO 1: the sign-off command counts 33 rerouted nets where the project's
  comparison of the DEF files counts the 32 that the stage touched; the
  extra net was not identified;
- the timing models cannot hold a bound that ignores clock latency: with
  the hand-off constraints as they stand, the top's models read the reset
  ports optimistic by the clock latency (`rst_n` by 2.57 ns at the slow
  corner, integrator-3), and the long routed port nets show as one lumped
  load (up to 99 ps with a driving cell); `doc/integration.rst` asks for
  the resets to be timed flat;
- the partition's timing model reads hold up to 39.8 ps optimistic at the
  slow corner inside the top, 0.2 ps inside the check's bound of 40 ps: the
  top's leaf inverter sees the partition's clock pin load lumped through
  the model, so each copy's clock arrives about 40 ps later than flat
  (`runs/compact-views-2.rst`, found after the release); a first clock
  buffer at the partition's clock pin cured it in trial clock-entry-1;
- the flat IR figure is an estimate: typical-corner power from a zero-delay
  run in the bench's peak window.

## Targets and results

The table's figures come from the Release 1.0 runs (`runs/release-1.rst`):
part-release-2 and top-release-1 (the sign-off command's `--release` runs
at commit eddbb3a), release-1 (the project's own checks and view checks at
that commit), on the layouts of closing-2 (`make signoff --record` from a
clean clone of e5b7982). The tapeout checklist, `doc/checklist.rst`, gives
every row in full.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, every mode and corner | 0 ns or better | +0.990 ns (slow) | part-release-2 |
| Partition hold, every mode and corner | 0 ns or better | +0.138 ns (fast) | part-release-2 |
| Partition static IR, 1 x peak (bench's peak window, 130,217 to 131,742 ns) | 0.5% | 0.12% (1.43 mV), 29.64 mW | part-release-2 |
| Partition DRC, antenna, LVS | clean | clean (590 rules; 862 with the extra rules in part-signoff-7) | part-release-2 |
| Partition utilization | 52% +- 2 | 52.2% | release-1 |
| Partition outline | at most 1,074,400 um2 | 1,074,330 um2 (1,456.64 x 737.54 um) | part-release-2 |
| Partition cells | at most 51,000 | 20,206 logic (20,733 synthesized) | part-release-2 |
| Top setup, every mode and corner | 0 ns or better | +0.298 ns (slow) | top-release-1 |
| Top hold, every mode and corner | 0 ns or better | +0.101 ns (fast) | top-release-1 |
| Top static IR, ten TopMetal2 taps, 1 x peak (same window) | 1.1% | 0.82% (9.87 mV on VSS), 156.4 mW | top-release-1 |
| Top DRC with density over the whole die, antenna, LVS | clean | clean (590 rules; extra rules not run) | top-release-1 |
| Flat IR, 1.25 x peak, each copy at its own power (estimate, typical corner) | 2% (24 mV) | 13.39 mV on VSS | release-1 |
| Flat timing, both levels (flow extraction) | 0 ns or better | setup +0.322 ns, hold +0.116 ns | release-1 |
| Hand-off models against flat timing | 40 ps optimism, 100 ps pessimism | partition -0.042/+0.040 ns, top -0.046/+0.035 ns | views-3, release-1 |
| Latency, west to east | 10 cycles | 9 (RTL and final netlists) | top-release-1, release-1 |
| Combined sample interval | 4 cycles | 4 | top-release-1, release-1 |
| Update after a dwell | 1,000 cycles | 417 | top-release-1, release-1 |
| BIST of ten SRAMs from the TAP, final netlist | pass | status 00000001 | release-1 |
| Spares: 1% of instances, reach | 150 um | 102.5 um (partition), 104.3 um (top) | release-1 |
| Decap in free sites | 80% | 92.7%, 95.8% | release-1 |
| Mutants, partition | 85%, 70% | 26 of 30, 19 of 20 | part-release-2 |
| Mutants, top | 85%, 70% | 28 of 30, 18 of 20 | top-release-1 |
| Coverage, lines and branches | 90% | 99.6/98.7% (partition), 98.4/95.2% (top) | both release runs |
| Top outline | at most 6,734,000 um2 | 6,730,894 um2 (2,211.68 x 3,043.34 um) | top-release-1 |
| Top cells, own logic | at most 45,000 | 29,148 logic (30,763 synthesized) | top-release-1 |

Release 1.1 changes only the top's wiring. Its figures come from eco-2,
eco-release-1, eco-2-checks and eco-2-flat (`runs/eco-2.rst`). The rows of
the first table that this one leaves out were not measured again on the
patched top, whose cells, places and supplies are those of Release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Top setup, every mode and corner | 0 ns or better | +0.295 ns (slow) | eco-2 |
| Top hold, every mode and corner | 0 ns or better | +0.101 ns (fast) | eco-2 |
| Top static IR, 1 x peak (same window) | 1.1% | 0.82%, 156.4 mW | eco-2 |
| Top DRC with density, antenna, LVS | clean | clean (extra rules not run) | eco-2 |
| Ports, pins, pin order, outline, base layers against Release 1.0 | unchanged | unchanged | eco-2 |
| Cells added, removed, moved | 0 each | 0, 0, 0 | eco-2 |
| Nets rerouted | at most 40 | 33 | eco-2 |
| New bench step on the Release 1.0 RTL | fails | reads 0x1 where 0x9e5081 is due | eco-bench-1 |
| Gate-level BIST with `tck` parked across a failing run | pass | status 0x9e5081 after `tck` restarts | eco-2, eco-2-checks |
| Scan shift through every chain of the patched top | every bit | 20 chains, 20,532 flops, 0 wrong | eco-2-checks |
| Flat timing, both levels (flow extraction) | 0 ns or better | setup +0.329 ns, hold +0.116 ns | eco-2-flat |

Release 2.0 is laid out anew, so every row is measured again on its layout:
compact-signoff-1 (the sign-off command's `--record` run on the compact-1
layout, recorded in commit 61f9547), compact-1-checks (the project's checks
on the same layout) and the cut count (`make compact-cuts`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die area (the derivative's goal) | at most 6,050,000 um2 | 6,333,556 um2 (2,081.12 x 3,043.34 um), open | compact-signoff-1 |
| Strip east of the column | derived from the nets across it | 560 um; worst cut 1,756 nets on 2,616 free tracks (67.1%) | compact-cuts |
| Rows of the strip in use | (figure) | 43.3% after repair, 45.9% routed (32.8% and 37.2% in Release 1.0) | compact-1 |
| Top setup, every mode and corner | 0 ns or better | +0.117 ns (slow) | compact-signoff-1 |
| Top hold, every mode and corner | 0 ns or better | +0.114 ns (fast) | compact-signoff-1 |
| Top static IR, ten TopMetal2 taps on the new edges, 1 x peak | 1.1% | 0.87% (10.43 mV), 152.6 mW | compact-signoff-1 |
| Top DRC with density over the whole die, antenna, LVS | clean | clean (extra rules in a run of their own, below) | compact-signoff-1 |
| Flat IR, 1.25 x peak, each copy at its own power (estimate, typical corner) | 2% (24 mV) | 14.16 mV on VSS, 13.59 mV on VDD | compact-1-checks |
| Flat timing, both levels (flow extraction) | 0 ns or better | setup +0.112 ns, hold +0.117 ns | compact-1-checks |
| Latency, interval, update | 10, 4, 1,000 cycles | 9, 4, 417 | compact-signoff-1, compact-1-checks |
| BIST of ten SRAMs from the TAP, final netlist, `tck` parked too | pass | status 00000001, 009e5081 after `tck` restarts | compact-1-checks |
| Scan shift through every chain | every bit | 24 chains (20 at the top, 20,535 flops), 0 wrong | compact-1-checks |
| Spares, reach | 150 um | 105.3 um (top), 102.5 um (partition) | compact-1-checks |
| Decap in free sites | 80% | 94.5% | compact-1-checks |
| Wire length (sign-off) | (figure) | 5.72 m (5.46 m in Release 1.0) | compact-signoff-1 |

The two IR rows are each level's own share of the specification's 2% at
1.25 times peak power. The command reads both at 1 x peak in the same
window, and static drop scales with current, so the shares 0.5% and 1.1%
add to 1.25 x (0.5% + 1.1%) = 2% where the drops add at a partition's cells.
The release runs read 1.25 x (0.12% + 0.82%) = 1.18%, and the flat check,
which solves both levels together, 13.39 mV (1.12%).

The specification splits both cell counts by unit (run units-2, `make
unit-cells`) and names the units that put each level over its plan.

## Documents

- `doc/specification.rst`: the plan (levels and cells by unit, clocks, data flow, budgets)
- `doc/interface.rst`: ports, registers, SRAM windows, formats and arithmetic
- `doc/physical.rst`: floorplan, power grid and port budgets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the test plan
- `doc/checks.rst`: the project's own sign-off scripts
- `doc/checklist.rst`: the tapeout checklist, one row for each target and sign-off item

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS counts as
signed off. Synthesis, the router, the simulator and the equivalence checker
are described, with their versions, in `tools/README.rst`. Verilator, OpenROAD
and KLayout are used for the testbench builds and pictures.

## Test command

    make ci

`.ci/run` installs what the checks need and runs `make ci`. Run ci-9, in a
fresh clone of commit c1dd159 with no home folder set, passed all seven
steps in 17 min, its floorplan step holding the compact derivative's
placed top as well as the release's; ci-8 at a3884e0, ci-7 at 8c612f5, ci-6 at 02692bd,
ci-5 at c56e27b and ci-4 at a88075b, the Release 1.1 commit, passed too. The first step,
`make sram-model`, holds the project's
SRAM models to the kit's behavioural model and fails on a damaged copy.
`make` builds both levels from the committed files into `build/`; the runs
table is in `runs/runs.csv`.

`make signoff` builds both levels from the committed files to GDS, extracts
the routed top with the sign-off command, runs the ECO stage on those
parasitics (`make eco`), runs the sign-off command whole on the partition and
on the top's ECO layout, writes the hand-off views (`make views`) and checks
them (`make check-views`), and runs the project's own checks
(`doc/checks.rst`). It runs outside CI and fails when any run or check fails.
`SIGNOFF_FLAGS` passes options to both whole runs.

## Making a release

The command takes `--record` and `--release` only in separate runs, and a
release compares its figures with the committed record. Release 1.0 was made
in one clone with one build folder, on the layouts that the first command
built:

    git clone REPOSITORY brooklime-mbt && cd brooklime-mbt
    make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    make release THREADS=6 SIGNOFF_JOBS=11
    make own-checks CHECK_STAGE=final TOP_STAGE=6_eco TOP_FINAL_STAGE=6_eco \
      PART_GATES=build/mbt_part/final.v TOP_GATES=build/mbt_top/6_eco.v
    make check-views

The first `make signoff` ran at e5b7982 from an empty build folder (closing-2)
and wrote `runs/signoff.csv`, committed as eddbb3a. `make release` runs the two
`--release` runs on the layouts of the last `make signoff`, the partition
first, because the top takes it as a black box only on its passing run of the
same GDS. Each target fails when a run or check fails. The last two commands
ran the own checks and view checks of eddbb3a, whose flat IR check had
changed, on the same layouts. `make signoff SIGNOFF_FLAGS=--release` would do
the same in one command, because every stage records its inputs by content.
At eddbb3a the ECO stage still recorded the top's extraction with its date
line, so a second `make signoff` would have redone the ECO. The ECO now
records the extraction without it, and a repeated extraction of the same
layout was seen to leave the ECO in place; the one-command release was not
run.

## ECO 1

ECO 1 is built beside the release, on its layouts, and its record is
committed before its release run, as for Release 1.0:

    make signoff THREADS=6 SIGNOFF_JOBS=8 && make release THREADS=6 SIGNOFF_JOBS=11
    make eco-all THREADS=6 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    make eco-release SIGNOFF_JOBS=11

Release 1.1 was made in the build of release-1, whose layouts and partition
run were already there: eco-2 is `make eco-signoff SIGNOFF_FLAGS=--record`,
its record was committed as a88075b, and eco-release-1 is `make eco-release`
at that commit.

`make eco-all` copies the committed sources into `build/eco/tree` and
applies the patches of `eco/` (`make eco-tree`), shows the new bench step
failing on the Release 1.0 RTL and passing with every other run on the
patched RTL (`make eco-bench`), synthesizes the patched RTL as the reference
of the equivalence checks, makes the change on the released `6_eco`
database in spare cells and metal (`make eco-layout`), runs the ECO's own
sign-off (`make eco-signoff`), the project's checks on the patched layout
(`make eco-checks`), and writes and checks its hand-off views
(`make eco-views eco-check-views`, in `build/views_eco/mbt_top`). The ECO's
sign-off takes the partition as a black box on the partition's run in the
same build folder, so `make release` comes first. `make eco` is the
release's own sign-off ECO stage, which `make signoff` runs.

The layout change runs in three sessions, so that the router moves no other
wire: the change script opens the touched nets, the router routes them with
every other net held as special wiring, and their wires are spliced back
before the metal is filled again (`runs/eco-2.rst`).

Run eco-clean-1 ran `make signoff`, `make release` and `make eco-all`,
without `--record`, in a fresh clone of 434d1ed with an empty build folder:
all three passed (58, 39 and 37 min), and the ECO layout came out byte for
byte the same DEF as eco-2's.

## Compact derivative (Release 2.0)

The derivative is built beside the releases, in its own folder
`build/compact`, from the patched netlist that `make eco-synth` makes, on the
partition of `make signoff`. Its record is committed before its release run:

    make signoff THREADS=4 SIGNOFF_JOBS=6 && make release SIGNOFF_JOBS=8
    make compact-all SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
    git commit runs/signoff.csv
    make compact-release SIGNOFF_JOBS=8

| Target | What it does |
|---|---|
| `make compact` | floorplan, placement, clock tree, repair, routing, ECO and fill of the derivative, to `build/compact/final.gds` |
| `make compact-eco` | the sign-off extraction of the routed layout and the sign-off ECO stage on it, to `build/compact/6_eco.gds` |
| `make compact-signoff` | the whole sign-off run of `signoff/mbt_top_compact.toml`, with `SIGNOFF_FLAGS` |
| `make compact-release` | its `--release` run, on the layout of the last `compact-signoff` |
| `make compact-checks` | the project's checks on its layout: scan shift, reset state, synchronous reset, flat timing, flat IR, spares, decap, layers, the gate-level bench with BIST, and the floorplan targets |
| `make compact-views`, `make compact-check-views` | its hand-off views in `build/views_compact/mbt_top`, and the five view checks beside the partition's views |
| `make compact-all` | `compact-signoff`, `compact-checks`, `compact-views` and `compact-check-views` |
| `make compact-cuts`, `make compact-cuts-bad` | the nets across the strip's cuts in the release and the derivative, and the count on a damaged copy, which must fail |
| `make compact-grt COMPACT=build/trials/NAME ...` | a floorplan trial to global route, with `COMPACT_STRIP`, `COMPACT_DENSITY`, `COMPACT_ORIENTATIONS`, `COMPACT_REGIONS` and `COMPACT_SRAMS` |
| `make compact-pictures` | the placement pictures coloured by unit, the derivative's congestion and its routed layout |
| `make compact-drc-extra` | the kit's extra DRC rules on its layout, in a run of its own (`signoff/mbt_top_compact_drc.toml`) |
| `make trial-clock-entry` | a trial beside the releases: a copy of the routed partition with a clock entry buffer at its clock pin, its views, and the Liberty view check of the derivative's hand-off top over it (`trials.mk`, `runs/compact-views-2.rst`) |

The derivative's settings are `flow/compact/plan.tcl`, which the top's
setup reads last when `TOP_PLAN` names it, and its floorplan script is
`flow/compact/floorplan.tcl`; every later stage is the release's own script.
`make signoff`, `make release` and `make eco-all` do not read them.

Release 2.0 was made in a copy of eco-clean-1's build folder, whose release
layouts and partition run were already there: compact-1 is `make compact`
and `make compact-eco`, compact-signoff-1 is `make compact-signoff
SIGNOFF_FLAGS=--record`, its record was committed as 61f9547, and
compact-release-1 is `make compact-release` at that commit.
