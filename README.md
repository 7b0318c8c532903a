# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

## Status

Status and figures are filled in as runs land; see the table below.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, slow corner | 7.518 ns | not yet measured | | |
| Latency, west to east | 10 cycles | not yet measured | | |
| Combined sample interval | 4 cycles | not yet measured | | |
| Update after a dwell | 1,000 cycles | not yet measured | | |

## Documents

- `doc/specification.rst`: the plan (levels, clocks, data flow, budgets)
- `doc/interface.rst`: ports, registers, SRAM windows, formats and arithmetic
- `doc/physical.rst`: floorplan, power grid and port budgets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the test plan

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS counts as
signed off. Synthesis, the router, the simulator and the equivalence checker
are described, with their versions, in `tools/README.rst`. Verilator, OpenROAD
and KLayout are used for the testbench builds and pictures.

## Test command

    bash .ci/run
