# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Routed block: four partitions in the west column, top logic and its two SRAMs to the east](doc/mbt_top_routed.png)

## Status

Nothing is signed off yet: no level has a SIGNOFF PASS.

Closed:

- the RTL of both levels, the reference model and the top-level testbench,
  whose twelve runs pass on the RTL and, at the partition, on the
  synthesized and final netlists from random start states;
- both levels routed and filled at full size with scan chains, clock gates,
  spares and decap; the partition's whole sign-off passes 26 checks
  (part-signoff-2), among them slack in every mode and corner, equivalence,
  LVS, IR and power;
- the partition outline, derived from the measured cell area for 52%
  utilization (1,456.6 x 737.5 um, routed utilization 51.4%);
- coverage at both levels (90% of lines and branches) and the mutant check's
  control draw at both levels.

Open, each listed with its figure in `signoff/pending`:

- the mutant check's all-modules draw reaches 21 of 30 at the partition and
  25 of 30 at the top (bar 26); eight of the partition's survivors sit in the
  BIST engines' failure paths, which no port can reach with a working SRAM;
- the partition's DRC fails only the global TopMetal1 and TopMetal2 density,
  layers that the plan gives to the top over the partitions; the top's LVS
  and levels checks wait on that;
- the top's whole sign-off (build/signoff/mbt_top on top-route-10) passes
  the function, logic, clock, constraint, power, IR, routing and gate-level
  checks, and fails setup by 0.223 ns on the synchronous reset copy into the
  register file's read data and electrical on six drivers and 135 unbuffered
  ports; the scripted ECO stage (`make eco`) takes setup to -0.075 ns and
  the capacitance misses to one pin (top-eco-3), and the west sample ports
  have no rows within reach for a port buffer;
- spare reach is 191.8 um in the partition and 297.1 um in the top against
  150 um;
- flat timing across the hierarchy and the flat IR run of both levels
  together have not yet run on the final top, and the top's DRC result was
  not read before this commit.

RTL freeze is not declared yet.

## Targets and results

Figures come from the runs named (runs/runs.csv), on the commit given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Partition setup slack, slow corner, sign-off | 0 ns or better | +0.993 ns | part-signoff-2 | 29e3957 |
| Partition hold slack, fast corner, sign-off | 0 ns or better | +0.079 ns | part-signoff-2 | 29e3957 |
| Partition static IR at the workload | 0.5% | 0.14% (1.68 mV at 26.08 mW) | part-signoff-2 | 29e3957 |
| Partition utilization, routed | 52% +- 2 | 51.4% | part-route-4 | 29e3957 |
| Partition DRC, LVS | clean | LVS clean, DRC 2 density markers (TopMetal1, TopMetal2) | part-signoff-2 | 29e3957 |
| Top setup slack, slow corner, sign-off | 0 ns or better | -0.223 ns (flow figure after ECO +0.004 ns) | top-route-10, whole run | 29e3957 |
| Top static IR, ten taps, at the workload | 1.1% | 0.75% (8.95 mV on VSS, 0.69% on VDD) | top-route-10, whole run | 29e3957 |
| Latency, west to east | 10 cycles | 9 | bench, test=workload | de634af |
| Combined sample interval | 4 cycles | 4 | bench, test=workload | de634af |
| Update after a dwell | 1,000 cycles | 419 | bench, test=workload | de634af |
| Mutants, top | 26 of 30, 14 of 20 | 25, passes | top whole run | 29e3957 |
| Mutants, partition | 26 of 30, 14 of 20 | 21, 14 | part-signoff-2 | 29e3957 |
| Partition cells, synthesized | 17,000 planned | 20,733 (N_LANES 4) | part-signoff-2 | 29e3957 |
| Top cells, synthesized, partitions as boxes | 15,000 planned | 30,370 | top-synth-1 | 4444cea |
| Die, partition | | 1,456.6 x 737.5 um | part-route-4 | 29e3957 |
| Die, block | 1,700 x 2,740 um planned | 2,167.0 x 3,043.3 um | top-route-10 | 29e3957 |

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
