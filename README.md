# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Routed block of run mend-1 before metal fill: the four partitions in the west column behind the port buffer rows, the top's logic in the strip of 660 um to the east, its two SRAMs at the strip's ends](doc/mbt_top_routed.png)

## Status

**Release 2.1** is commit 425e3f6. It mends four faults of Release 2.0
and is laid out anew at both levels from the committed RTL, which now holds
ECO 1 as well:

- a steering batch released just before `TRACK` cleared or BIST started went
  out without its swap, so the beam stayed on the old cell while the phase
  shifters pointed at the new one; each partition now makes a swap that a
  dwell start carried at its next period end, even when tracking stops first;
- an angle update skipped for a bad `s` was recorded as made (bits [41:40] of
  the beam state record);
- the AXI slave could take a transfer about 30 ns into a core reset; its
  ready outputs are now cleared by the core reset directly;
- the registers at the inputs of all ten SRAMs had asynchronous clears, so a
  core reset inside a macro's setup and hold window could write another word;
  they now reset on a clock edge.

Each mend has a test that fails on the RTL before it and passes after
(`runs/mend-1.rst`): the bench runs `stop_swap`, `angle_skip` and
`reset_axi_ready`, and the project's synchronous-reset check, which now traces
every SRAM input pin of both levels to its registers.

Both levels have **SIGNOFF PASS** from the sign-off command's `--release`
runs, part-release-3 and top-release-2, at commit 425e3f6, on the
layouts of mend-1. The `--record` runs part-signoff-8 and
top-signoff-8 also passed, and their record `runs/signoff.csv` is committed as
425e3f6. The hand-off views and their five checks (views-4) and the
project's own checks (mend-1-checks) pass on the same layouts.

The top keeps the compact plan of Release 2.0, but its strip is 660 um wide
instead of 560 um: with the mended netlist and the partition's new pin places,
strips of 560 to 600 um overflowed at global route. The die is 2,185.76 x
3,043.34 um, 6,652,011 um2, within the outline limit of 6,734,000 um2, 5.0%
over Release 2.0's die and 1.2% under Release 1.0's. The partition's outline
is 1,455.2 x 737.54 um, 1,073,268 um2, within its goal of 1,074,400 um2, at a
utilization target of 52.2% instead of 52%.

Closed on Release 2.1:

- sign-off of both levels with the release bars: setup, hold, recovery and
  removal in every mode and corner, port budgets, slew, capacitance, fanout,
  DRC with density over the merged block, antenna, LVS, equivalence,
  crossings, IR, power, coverage, mutants, the bench and gate-level runs,
  outlines, cell counts and the record;
- the project's own checks on the same layouts: utilization 52.0%, spares within 105.4 um, decap 92.6% and 96.1%, layers, scan shift through all 24 chains, reset state, synchronous reset of the crossing registers and of every register at an SRAM input, flat timing (setup +0.131 ns, hold +0.064 ns), flat IR at 1.25 x peak with each partition copy at its own power (13.43 mV on VSS, an estimate), and the gate-level bench with BIST of all ten SRAMs;
- the hand-off views of both levels and their five checks: GDS, abstract pins,
  constraints read back at every mode and corner, the partition's models
  within -0.038/+0.035 ns of flat timing and the top's within
  -0.042/+0.032 ns (bound 40 ps of optimism);
- CI in a fresh clone with no home folder: ci-10 at 1c1d01d, 7 of 7 steps; the later commits change documents, the record and the run records only.

Open on Release 2.1:

- the compact derivative's own area goal of 6,050,000 um2 (the row in
  `signoff/pending`), now 10.0% over, where Release 2.0 was 4.7% over;
- the kit's extra DRC rules are left out of the top's whole runs, as in every
  release; they ran clean on the partition (part-signoff-8, 862 rules) and on
  Release 2.0's top in a run of their own, not on this top;
- mutants survive within the bars (85% and 70%): at the partition 27 of 30
  and 19 of 20 are caught, and the four survivors (a lost reset of
  `despread_last` and of `cfg_ack`, the fetch counter marking a set complete
  one word early, a BIST done flag that ignores a new start) are argued in
  `doc/verification.rst`; at the top 27 of 30 and 18 of 20, where
  `u_dwell_ctrl.age` never reset is new to this draw, argued equivalent by
  reading alone, with no test;
- the bench's `stop_swap` run accepts a case with neither a batch nor a swap,
  which from the ports looks like a stop before the dwell start, so it is
  looser than the interface specification, and the AXI cases cannot stop
  tracking an even number of cycles after the start (`doc/verification.rst`);
- as before: the review's hazards E1 and E3 rest on reading, the timing models
  cannot hold the reset bounds that ignore clock latency
  (`doc/integration.rst`), the flat IR figure is an estimate, and the
  partition's timing model reads hold up to 35 ps optimistic at the slow
  corner, inside the check's bound of 40 ps, from its lumped clock pin load
  (`runs/compact-views-2.rst`).

The four-state simulator was not run on the new bench.

## Targets and results

The figures come from the Release 2.1 runs on the layouts of mend-1:
part-signoff-8 and top-signoff-8 (`--record`), part-release-3 and
top-release-2 (`--release`), mend-1-checks (the project's own checks) and
views-4 (the view checks). The tapeout checklist, `doc/checklist.rst`, gives
every row in full, and `runs/mend-1.rst` the runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, every mode and corner | 0 ns or better | +0.831 ns (slow) | part-signoff-8 |
| Partition hold, every mode and corner | 0 ns or better | +0.135 ns (fast) | part-signoff-8 |
| Partition static IR, 1 x peak (bench's peak window, 130,217 to 131,742 ns) | 0.5% | 0.096% (1.15 mV), 29.60 mW | part-signoff-8 |
| Partition DRC, antenna, LVS | clean | clean (862 rules with the extra rules) | part-signoff-8 |
| Partition utilization | 52% +- 2 | 52.0% | mend-1-checks |
| Partition outline | at most 1,074,400 um2 | 1,073,268 um2 (1,455.2 x 737.54 um) | part-signoff-8 |
| Partition cells | at most 51,000 | 20,331 logic (20,831 synthesized) | part-signoff-8 |
| Top setup, every mode and corner | 0 ns or better | +0.090 ns (slow) | top-signoff-8 |
| Top hold, every mode and corner | 0 ns or better | +0.110 ns (fast) | top-signoff-8 |
| Top static IR, ten TopMetal2 taps, 1 x peak (same window) | 1.1% | 0.82% (9.80 mV on VDD), 153.7 mW | top-signoff-8 |
| Top DRC with density over the whole die, antenna, LVS | clean | clean (590 rules; extra rules not run) | top-signoff-8 |
| Flat IR, 1.25 x peak, each copy at its own power (estimate, typical corner) | 2% (24 mV) | 13.43 mV on VSS, 12.88 mV on VDD | mend-1-checks |
| Flat timing, both levels (flow extraction) | 0 ns or better | setup +0.131 ns, hold +0.064 ns | mend-1-checks |
| Hand-off models against flat timing | 40 ps optimism, 100 ps pessimism | partition -0.038/+0.035 ns, top -0.042/+0.032 ns | views-4 |
| Latency, west to east | 10 cycles | 9 | top-signoff-8 |
| Combined sample interval | 4 cycles | 4 | top-signoff-8 |
| Update after a dwell | 1,000 cycles | 417 | top-signoff-8 |
| BIST of ten SRAMs from the TAP, final netlist | pass | status 00000001 | mend-1-checks |
| Scan shift through every chain | every bit | 24 chains (20 at the top, 20,545 flops), 0 wrong | mend-1-checks |
| SRAM inputs reset synchronously, both levels | every register | 992 SRAM input pins, 0 registers with an asynchronous reset | mend-1-checks |
| Spares: 1% of instances, reach | 150 um | 105.4 um (partition), 102.6 um (top) | mend-1-checks |
| Decap in free sites | 80% | 92.6%, 96.1% | mend-1-checks |
| Mutants, top | 85%, 70% | 27 of 30, 18 of 20 | top-signoff-8 |
| Top outline | at most 6,734,000 um2 | 6,652,011 um2 (2,185.76 x 3,043.34 um) | top-signoff-8 |
| Top cells, own logic | at most 45,000 | 28,693 logic (30,294 synthesized) | top-signoff-8 |
| Mutants, partition | 85%, 70% | 27 of 30, 19 of 20 | part-signoff-8 |
| Coverage, lines and branches | 90% | 99.6/98.7% (partition), 98.5/95.3% (top) | part-signoff-8, top-signoff-8 |

The two IR rows are each level's own share of the specification's 2% at
1.25 times peak power. The command reads both at 1 x peak in the same
window, and static drop scales with current, so the shares 0.5% and 1.1%
add to 1.25 x (0.5% + 1.1%) = 2% where the drops add at a partition's cells.

## Earlier releases

| Release | Commit | What it is |
|---|---|---|
| 2.0 | 61f9547 | Release 1.1's function on Release 1.0's partition, top in a strip of 560 um (6,333,556 um2), SIGNOFF OPEN on the derivative's area goal alone (`runs/compact-1.rst`) |
| 1.1 | a88075b | Release 1.0 with ECO 1, the BIST status acknowledge, made in spare cells and metal (`runs/eco-2.rst`) |
| 1.0 | eddbb3a | both levels, top in a strip of 691.6 um (6,730,894 um2), SIGNOFF PASS (`runs/release-1.rst`) |

The metal ECO of Release 1.1 (`eco/eco.mk`, `eco/*.patch`,
`eco/bist_status_change.tcl`, `signoff/mbt_top_eco.toml`), the derivative's
own targets (`compact.mk`, `signoff/mbt_top_compact*.toml`) and the trials
(`trials.mk`) stay in the tree but out of the build and CI, since the new
layout needs none of them. They run at commit 7c77e5f, whose Makefile
includes them, as its README describes.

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

`.ci/run` installs what the checks need and runs `make ci`. Run ci-10, in a fresh clone of commit 1c1d01d with no home folder set, passed all seven steps in about 42 min beside the sign-off runs; the commits after it change documents, the record and the run records only. The
first step, `make sram-model`, holds the project's SRAM models to the kit's
behavioural model and fails on a damaged copy. `make` builds both levels from
the committed files into `build/`; the runs table is in `runs/runs.csv`.

`make signoff` builds both levels from the committed files to GDS, extracts
the routed top with the sign-off command, runs the ECO stage on those
parasitics (`make eco`), runs the sign-off command whole on the partition and
on the top's ECO layout, writes the hand-off views (`make views`) and checks
them (`make check-views`), and runs the project's own checks
(`doc/checks.rst`). It runs outside CI and fails when any run or check fails.
`SIGNOFF_FLAGS` passes options to both whole runs.

## Making a release

The command takes `--record` and `--release` only in separate runs, and a
release compares its figures with the committed record:

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
    git commit runs/signoff.csv
    make release SIGNOFF_JOBS=6

`make release` runs the two `--release` runs on the layouts of the last
`make signoff`, the partition first, because the top takes it as a black box
only on its passing run of the same GDS. Release 2.1 was made in one build
folder: mend-1 is the layout stages of `make signoff` at 8 threads, the
partition's record run came from its first `make signoff`, and the top's
from the top's part of it run again after the sign-off ECO changed
(`runs/mend-1.rst`).
