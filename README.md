# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Routed block (top-route-14): four partitions in the west column behind the port buffer rows, top logic and its two SRAMs to the east](doc/mbt_top_routed.png)

## Status

Nothing is signed off yet: no level has a SIGNOFF PASS. RTL is frozen at
commit d0b4705. From there on, RTL changes only for a reason from a report, a
review or a failing test, and each one is recorded in `runs/`.

`make signoff` was run from a clean checkout at commit a77291a (runs
part-signoff-3 and top-signoff-2). It built both levels to GDS, with layouts
identical to part-route-5 and top-route-14, and ran the sign-off command on
both levels in every mode and corner, then the project's own checks, which
all passed. The top's run did not finish: the kernel's out-of-memory killer
stopped it during its DRC, while other sign-off runs shared the machine, so
the top's DRC, record and levels checks were not judged in it. A whole top
run alone on the machine is the next step.

Closed:

- the RTL of both levels, the reference model and the top-level testbench,
  whose twelve runs pass on the RTL and on the synthesized and final
  netlists of both levels from random start states;
- both levels routed and filled at full size with scan chains, clock gates,
  spares and decap, with their views (GDS, LEF, Liberty per corner,
  netlists, SPEF, SDC);
- at the partition, 26 of the sign-off command's checks, among them setup
  (+0.770 ns) and hold (+0.129 ns) in every mode and corner, equivalence,
  LVS, IR (0.12%), power, gate-level simulation and coverage;
- at the top, setup (+0.334 ns) and hold (+0.107 ns) in every mode and
  corner, electrical (every port buffered, no slew or load miss), clocks,
  constraints, crossings, equivalence, IR, routing, antenna, power,
  gate-level simulation and coverage;
- the mutant check at the top (26 of 30 and 17 of 20, bench-top-3) and the
  partition's control draw (14 of 20);
- the project's own checks on the final layouts and netlists (checks-final-2,
  on layouts identical to the clean checkout's): utilization, spares, decap,
  layers, scan shift, reset state, flat timing, flat IR, gate-level bench
  and synchronous reset;
- the outlines of both levels, derived in the specification from the
  measured cell area.

Open, each listed with its figure in `signoff/pending`:

- the partition's DRC fails only the global TopMetal1 and TopMetal2 density,
  layers that the plan gives to the top over the partitions, so the limit
  cannot hold on the partition alone; this item is a limit that misstates
  the requirements;
- the top's levels check, and its LVS of the partition's inside, wait on a
  partition run that passes whole, which the density rows above prevent;
  a top LVS run given the partition's cell netlist instead did not finish
  extracting the partition within an hour (lvs-top-2);
- the partition's mutant check catches 23 of 30 over all modules (bar 26,
  bench-part-3): its survivors change only the BIST engines' failure paths,
  which need a failing SRAM, and stuck-cell steps bound into the kit's SRAM
  models were taken out because the sign-off command refuses a bench that
  reaches inside the design;
- the top's DRC was not judged to its end in the clean-checkout run. Its
  main deck listed 8,192 off-grid Metal1 pin markers, all inside the
  kit's SRAMs within the partitions (a row starting 'tool:'), and 103 fill
  and Metal5 spacing markers where the top's wires reach the partitions' pins
  and meet the partitions' own fill. The top's figures are not yet recorded.

The mutant figures come from runs with the current bench (bench-top-3,
bench-part-3) on the same RTL, because the clean checkout's commit held an
older bench. The flat IR figure is an estimate: it uses typical-corner power from a zero-delay
run, and the partitions' SRAMs are nearly idle in the bench's peak window.

## Targets and results

Figures come from the runs named (`runs/runs.csv`), on the commit given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Partition setup slack, slow corner, sign-off | 0 ns or better | +0.770 ns | part-signoff-3 | a77291a |
| Partition hold slack, fast corner, sign-off | 0 ns or better | +0.129 ns | part-signoff-3 | a77291a |
| Partition static IR at the workload | 0.5% | 0.12% (1.40 mV at 26.13 mW) | part-signoff-3 | a77291a |
| Partition utilization, routed | 52% +- 2 | 51.9% (flow 52.3%) | part-route-5 | a77291a |
| Partition DRC, LVS | clean | LVS clean, DRC 2 density markers (TopMetal1, TopMetal2) | part-signoff-3 | a77291a |
| Top setup slack, slow corner, sign-off | 0 ns or better | +0.334 ns | top-signoff-2 | a77291a |
| Top hold slack, fast corner, sign-off | 0 ns or better | +0.107 ns | top-signoff-2 | a77291a |
| Top static IR, ten taps, at the workload | 1.1% | 0.24% (2.86 mV) | top-timing-14 | a77291a |
| Flat IR, both levels, 1.25 x peak (estimate, typical corner) | 2% (24 mV) | 1.12% (13.44 mV on VSS) | checks-final-2 | a77291a |
| Flat timing, both levels, every mode | 0 ns or better | setup +0.285 ns, hold +0.111 ns | checks-final-2 | a77291a |
| Latency, west to east | 10 cycles | 9 | bench, test=workload | d0b4705 |
| Combined sample interval | 4 cycles | 4 | bench, test=workload | d0b4705 |
| Update after a dwell | 1,000 cycles | 417 | bench, test=workload | d0b4705 |
| Mutants, top | 26 of 30, 14 of 20 | 26, 17 | bench-top-3 | this commit's bench |
| Mutants, partition | 26 of 30, 14 of 20 | 23, 14 | bench-part-3 | this commit's bench |
| Spare reach | 150 um | 102.5 um (partition), 102.4 um (top) | part-route-5, top-route-14 | a77291a |
| Partition cells, synthesized | 17,000 planned | 20,733 (N_LANES 4) | part-signoff-3 | a77291a |
| Die, partition | | 1,456.6 x 737.5 um | part-route-5 | a77291a |
| Die, block | 1,700 x 2,740 um planned | 2,212.6 x 3,043.3 um | top-route-14 | a77291a |

## Documents

- `doc/specification.rst`: the plan (levels, clocks, data flow, budgets)
- `doc/interface.rst`: ports, registers, SRAM windows, formats and arithmetic
- `doc/physical.rst`: floorplan, power grid and port budgets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the test plan
- `doc/checks.rst`: the project's own sign-off scripts

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS counts as
signed off. Synthesis, the router, the simulator and the equivalence checker
are described, with their versions, in `tools/README.rst`. Verilator, OpenROAD
and KLayout are used for the testbench builds and pictures.

## Test command

    make ci

`.ci/run` installs what the checks need and runs it. A run in a fresh clone
of commit db267c0, with an empty home folder, passed all six steps. `make` builds both
levels from the committed files into `build/`; the runs table is in
`runs/runs.csv`.

`make signoff` builds both levels from the committed files to GDS, runs the
sign-off command whole on the partition and then on the top, and then the
project's own checks (`doc/checks.rst`). It runs outside CI and takes about
three hours with 8 threads, most of it in the top's DRC. `make eco` keeps a
scripted ECO stage for the routed top, which reads the sign-off parasitics;
the frozen layout needs none.
