# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Routed block of closing-1 (commit 851cab4): the four partitions in the west column behind the port buffer rows, the top's logic and its two SRAMs to the east](doc/mbt_top_routed.png)

## Status

Both levels are signed off on commit 851cab4: the sign-off command gives
**SIGNOFF PASS** at `mbt_part` (part-signoff-6, 29 checks pass) and at
`mbt_top` (top-signoff-6, 30 checks pass, the partition taken as a black box
on its passing run of the same GDS), in every mode and corner, with
`--record`. The layouts are those of closing-1, one `make signoff` from a
clean clone of that commit with an empty build folder, and the project's
own checks all pass on them. `signoff/pending` is empty. RTL is frozen at
commit d0b4705.

Release 1.0 is this commit's design, but the release is not complete:
closing-1 was started with `--release --record`, which the command refuses
together, so the two whole runs were made again with `--record` alone on
the same build. The partition's `--release` run then passed
(part-release-1, 30 checks, the record 19 of 19). The top's `--release` run
was not made, so the top is signed off but not released, and Release 1.0
waits on that one run (`make signoff-top-whole SIGNOFF_FLAGS=--release` on
the same build).

Closed:

- sign-off of both levels (part-signoff-6, top-signoff-6): setup, hold,
  recovery and removal in every mode and corner, port budgets, slew,
  capacitance, fanout, DRC with density over the merged block, antenna,
  LVS, equivalence, crossings, IR, power, coverage, mutants, the bench and
  gate-level runs, outlines and cell counts;
- the project's own checks on the same layouts (closing-1): utilization,
  spares, decap, layers, scan shift through all 24 chains, reset state,
  synchronous reset of the crossing registers, flat timing, flat IR, and
  the bench on the final netlists with BIST of all ten SRAMs from the TAP;
- CI in a fresh clone with no home folder (ci-1, 7 of 7 steps);
- the hand-off views of both levels, written by `make signoff` from the
  partition's `final` and the top's `6_eco` layouts (`doc/integration.rst`).

Open:

- the top's `--release` run (above);
- the kit's extra DRC rules on the top, which its configuration leaves out,
  as the command does at a release of more than 10,000 cells; their
  front-end deck ended without a report after more than three hours on the
  flat top (top-signoff-3). The partition's runs keep them;
- `make check-views` was not run on the views of closing-1; on earlier
  views its Liberty check missed the partition model's shift mode
  (`doc/integration.rst`);
- the partition's mutants stand at 26 of 30 against the bar of 85%, with
  four survivors argued in `doc/verification.rst`; the top's timing models
  carry no scan arcs; if `tck` stops for a whole BIST run, the TAP keeps the
  old status word (`doc/verification.rst`);
- the flat IR figure is an estimate: typical-corner power from a zero-delay
  run, each partition copy at the power of `u_part0`.

## Targets and results

All figures come from the closing runs on commit 851cab4 (`runs/closing-1.rst`):
closing-1 (`make signoff` from a clean clone: both layouts, the ECO stage,
views and the project's own checks), part-signoff-6 and top-signoff-6 (the
sign-off command's whole runs on those layouts, with `--record`). The
tapeout checklist, `doc/checklist.rst`, gives every row in full.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, every mode and corner | 0 ns or better | +0.990 ns (slow) | part-signoff-6 |
| Partition hold, every mode and corner | 0 ns or better | +0.138 ns (fast) | part-signoff-6 |
| Partition static IR at the workload | 0.5% | 0.12% (1.43 mV), 29.64 mW | part-signoff-6 |
| Partition DRC, antenna, LVS | clean | clean (862 rules) | part-signoff-6 |
| Partition utilization | 52% +- 2 | 52.2% | closing-1 |
| Partition outline | at most 1,074,400 um2 | 1,074,330 um2 (1,456.64 x 737.54 um) | part-signoff-6 |
| Partition cells | at most 51,000 | 20,206 logic (20,733 synthesized) | part-signoff-6 |
| Top setup, every mode and corner | 0 ns or better | +0.298 ns (slow) | top-signoff-6 |
| Top hold, every mode and corner | 0 ns or better | +0.101 ns (fast) | top-signoff-6 |
| Top static IR, ten TopMetal2 taps, at the workload | 1.1% | 0.82% (9.87 mV on VSS), 156.4 mW | top-signoff-6 |
| Top DRC with density over the whole die, antenna, LVS | clean | clean (590 rules; extra rules not run) | top-signoff-6 |
| Flat IR, 1.25 x peak (estimate, typical corner) | 2% (24 mV) | 13.69 mV on VSS | closing-1 |
| Flat timing, both levels (flow extraction) | 0 ns or better | setup +0.322 ns, hold +0.116 ns | closing-1 |
| Latency, west to east | 10 cycles | 9 (RTL and final netlists) | top-signoff-6, closing-1 |
| Combined sample interval | 4 cycles | 4 | top-signoff-6, closing-1 |
| Update after a dwell | 1,000 cycles | 417 | top-signoff-6, closing-1 |
| BIST of ten SRAMs from the TAP, final netlist | pass | status 00000001 | closing-1 |
| Spares: 1% of instances, reach | 150 um | 102.5 um (partition), 104.3 um (top) | closing-1 |
| Decap in free sites | 80% | 92.7%, 95.8% | closing-1 |
| Mutants, partition | 85%, 70% | 26 of 30, 19 of 20 | part-signoff-6 |
| Mutants, top | 85%, 70% | 28 of 30, 18 of 20 | top-signoff-6 |
| Coverage, lines and branches | 90% | 99.6/98.7% (partition), 98.4/95.2% (top) | both |
| Top outline | at most 6,734,000 um2 | 6,730,894 um2 (2,211.68 x 3,043.34 um) | top-signoff-6 |
| Top cells, own logic | at most 45,000 | 29,148 logic (30,763 synthesized) | top-signoff-6 |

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

`.ci/run` installs what the checks need and runs `make ci`. Run ci-1, in a
fresh clone of commit 851cab4 with no home folder set, passed all seven
steps in 19 min 23 s. The first step, `make sram-model`, holds the project's
SRAM models to the kit's behavioural model and fails on a damaged copy.
`make` builds both levels from the committed files into `build/`; the runs
table is in `runs/runs.csv`.

`make signoff` builds both levels from the committed files to GDS, extracts
the routed top with the sign-off command, runs the ECO stage on those
parasitics (`make eco`), runs the sign-off command whole on the partition and
on the top's ECO layout, writes the hand-off views (`make views`) and runs
the project's own checks (`doc/checks.rst`). It runs outside CI. In
closing-1 the build, views and own checks took 29 minutes on this machine's
15 cores. `SIGNOFF_FLAGS` passes options to both whole runs: `--record`
renews `runs/signoff.csv`, and `--release` then applies the release bars.
The command refuses the two together, so a release takes a `--record` run
first and a `--release` run after it.
