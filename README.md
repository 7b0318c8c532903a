# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Routed block (top-route-17): four partitions in the west column behind the port buffer rows, top logic and its two SRAMs to the east](doc/mbt_top_routed.png)

## Status

Nothing is signed off yet: no level has a SIGNOFF PASS. RTL is frozen at
commit d0b4705. From there on, RTL changes only for a reason from a report, a
review or a failing test, and each one is recorded in `runs/`.

The sign-off command ran whole, in every mode and corner and with `--record`,
on the partition (part-signoff-5, commit fc86728, layout part-route-8) and
then alone on the top (top-signoff-4, commit 30274c7, the ECO layout
top-eco-4 of top-route-17). The partition's verdict is OPEN: 27 checks pass,
and DRC fails only the two TopMetal density rules that stand in
`signoff/pending`. The top's verdict is OPEN too:
27 checks pass, among them setup (+0.051 ns) and hold (+0.107 ns) in every
mode and corner, and drc, lvs and levels fail only on their pending rows.
LVS passes every item but the partition's inside, and the main DRC deck
finds only the 8,192 off-grid pins inside the kit's SRAMs within the
partitions (`runs/top-signoff-4.rst`). The short, the wire on a
partition's Metal3 and the 356 markers at the partitions' edges that
top-signoff-3 found are gone.

The top is judged on the layout of the sign-off ECO stage (`make eco`), which
reads the sign-off command's extraction of the routed top. On top-route-17
the command had read a setup miss of 0.044 ns on one endpoint and one pin
7.5% over its capacitance limit; the ECO buffered 28 ports, resized 19
cells and rerouted 131 nets, and the command then read setup +0.051 ns and
no capacitance miss (top-eco4-timing, `runs/top-eco.rst`).

The kit's extra DRC rules are left out of the top's runs, as the sign-off
command does at a release of more than 10,000 cells, and it prints so on
every run. In top-signoff-3 their front-end deck ran single-threaded on the
flat top for over three hours and ended without a report, so no whole run
with them finished. The partition's runs keep them. The extra rules are
therefore not checked on the top's own cells and wires.

Closed:

- the RTL of both levels, the reference model and the top-level testbench,
  whose twelve runs pass on the RTL and on the synthesized and final
  netlists of both levels from random start states;
- both levels routed and filled at full size with scan chains, clock gates,
  spares and decap, with their views (GDS, LEF, Liberty per corner, each
  corner from a session of its own, netlists, SPEF, SDC);
- at the partition, 27 of the sign-off command's checks (part-signoff-5),
  among them setup (+0.770 ns) and hold (+0.129 ns) in every mode and
  corner, equivalence, LVS, IR (0.12%), power, gate-level simulation,
  coverage and the mutant draws (26 of 30 and 18 of 20);
- at the top (top-signoff-4), 27 of the sign-off command's checks: slack
  and electrical in every mode and corner, clocks, constraints, crossings,
  equivalence, bench, IR (0.73%, with each partition at its own run's
  power), routing, antenna, power, gate-level simulation, coverage and the
  mutant draws (28 of 30 and 17 of 20);
- the project's own checks on part-route-8 and top-eco-4 (checks-final-5):
  utilization, spares, decap, layers, scan shift, reset state, flat timing,
  flat IR, gate-level bench and synchronous reset;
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
- the top's main DRC deck lists 8,192 off-grid Metal1 pin markers, all
  inside the kit's SRAMs within the partitions; the row starts with 'tool:'
  and was tried again in top-signoff-4 with the same result; the
  partition's own DRC stands in for the cells inside it;
- the kit's extra DRC rules on the top, which its configuration leaves out
  (above); no own check stands in for them. A probe of the kit's maximal
  deck on the top's GDS in KLayout's deep mode had reported no rule after
  2 h 4 min and was stopped (extra-probe-1).

The flat IR figure is an estimate: it uses typical-corner power from a
zero-delay run, and the partitions' SRAMs are nearly idle in the bench's
peak window.

## Targets and results

Figures come from the runs named (`runs/runs.csv`), on the commit given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Partition setup slack, slow corner, sign-off | 0 ns or better | +0.770 ns | part-signoff-5 | fc86728 |
| Partition hold slack, fast corner, sign-off | 0 ns or better | +0.129 ns | part-signoff-5 | fc86728 |
| Partition static IR at the workload | 0.5% | 0.12% (26.13 mW) | part-signoff-5 | fc86728 |
| Partition utilization, routed | 52% +- 2 | 51.9% (flow 52.3%) | checks-final-5 | 30274c7 |
| Partition DRC, LVS | clean | LVS clean, DRC 2 density markers (TopMetal1, TopMetal2) | part-signoff-5 | fc86728 |
| Top setup slack, slow corner, sign-off | 0 ns or better | +0.051 ns (func and bist) | top-signoff-4 | 30274c7 |
| Top hold slack, fast corner, sign-off | 0 ns or better | +0.107 ns (every mode) | top-signoff-4 | 30274c7 |
| Top static IR, ten taps, at the workload, partitions at their own runs' power | 1.1% | 0.73% (8.78 mV on VSS) | top-signoff-4 | 30274c7 |
| Top DRC, LVS | clean | LVS: all items but the partition's inside; DRC: 8,192 off-grid pin markers inside the kit's SRAMs (tool row), extra rules not run | top-signoff-4 | 30274c7 |
| Flat IR, both levels, 1.25 x peak (estimate, typical corner) | 2% (24 mV) | 1.12% (13.42 mV on VSS) | checks-final-5 | 30274c7 |
| Flat timing, both levels, every mode (flow extraction) | 0 ns or better | setup +0.138 ns, hold +0.113 ns | checks-final-5 | 30274c7 |
| Latency, west to east | 10 cycles | 9 | top-signoff-4, test=workload | 30274c7 |
| Combined sample interval | 4 cycles | 4 | top-signoff-4, test=workload | 30274c7 |
| Update after a dwell | 1,000 cycles | 417 | top-signoff-4, test=workload | 30274c7 |
| Mutants, top | 26 of 30, 14 of 20 | 28, 17 | top-signoff-4 | 30274c7 |
| Mutants, partition | 26 of 30, 14 of 20 | 26, 18 | part-signoff-5 | fc86728 |
| Spare reach | 150 um | 102.5 um (partition), 106.8 um (top) | checks-final-5 | 30274c7 |
| Partition cells, synthesized | 17,000 planned | 20,733 (synth_cells, N_LANES 4) | part-signoff-5 | fc86728 |
| Top cells, own, synthesized | 15,000 planned | 30,785 (synth_cells) | top-signoff-4 | 30274c7 |
| Die, partition | | 1,456.6 x 737.5 um | part-route-8 | 970e609 |
| Die, block | 1,700 x 2,740 um planned | 2,212.6 x 3,043.3 um | top-signoff-4 | 30274c7 |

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

## Required tools

The sign-off command `signoff` is required; only its SIGNOFF PASS counts as
signed off. Synthesis, the router, the simulator and the equivalence checker
are described, with their versions, in `tools/README.rst`. Verilator, OpenROAD
and KLayout are used for the testbench builds and pictures.

## Test command

    make ci

`.ci/run` installs what the checks need and runs it. A run in a fresh clone
of commit fd399c8, with no home folder set, passed all seven steps in 22
minutes on a machine shared with a DRC probe. The first step,
`make sram-model`, holds the project's SRAM models to the kit's behavioural
model and fails on a damaged copy. `make` builds both
levels from the committed files into `build/`; the runs table is in
`runs/runs.csv`.

`make signoff` builds both levels from the committed files to GDS, runs the
sign-off command whole on the partition, then extracts the routed top with
the sign-off command, runs the ECO stage on those parasitics (`make eco`),
runs the sign-off command whole on the ECO's layout, and then the project's
own checks on the final partition and the ECO's top (`doc/checks.rst`). It
runs outside CI. The top's whole run took 1 h 24 min on 8 cores in
top-signoff-4. Its top part, `make signoff-top`, then ran from end to end
on the same build (top-signoff-5, commit 8c07ef7: OPEN on the same pending
rows, 28 checks pass, all 20 recorded figures equal). `make signoff` as a
whole, from a clean checkout, has not run since the ECO stage joined it.
