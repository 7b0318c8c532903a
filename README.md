# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Placed block: four partitions in the west column, top logic and its two SRAMs to the east](doc/mbt_top_placed.png)

## Status

Closed: the full RTL of both levels, the reference model and the top-level
testbench (all twelve runs pass on the RTL in the sign-off command's bench
check), placement of both levels at full size with scan flops and clock gates
inside 5% of the period at the slow corner, equivalence of the placed
partition netlist with the RTL, and the early sign-off of both levels.

Open: clock trees, routing, fill and GDS of both levels, the whole sign-off
run in every mode, the spare cells, decap, the IR runs and the project's own
sign-off scripts. Nothing is signed off yet.

## Targets and results

Figures come from the runs named, on the commit given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Partition setup slack, slow corner, placed | -0.38 ns or better | +1.085 ns | part-place-3 | 4444cea |
| Top setup slack, slow corner, placed | -0.38 ns or better | +0.371 ns (partition views from placement, an estimate) | top-place-6 | 4444cea |
| Partition utilization, placed | 52% +- 2 | 51.0% | part-place-3 | 4444cea |
| Latency, west to east | 10 cycles | 9 | bench, test=workload | de634af |
| Combined sample interval | 4 cycles | 4 | bench, test=workload | de634af |
| Update after a dwell | 1,000 cycles | 419 | bench, test=workload | de634af |
| Partition cells, synthesized | 17,000 planned | 20,780 (N_LANES 4) | part-synth-1 | 4444cea |
| Top cells, synthesized, partitions as boxes | 15,000 planned | 30,370 | top-synth-1 | 4444cea |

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

`.ci/run` installs what the checks need and runs it. `make` builds both
levels from the committed files into `build/`; the runs table is in
`runs/runs.csv`.
