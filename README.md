# Brooklime-MBT

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC, in IHP
SG13G2 at 133 MHz. It weights and combines the despread samples of 16
subarrays into one beam for the modem, measures the pointing error with four
squinted offset beams, and closes the angle loop with a two-axis Kalman filter
fused with the aircraft's inertial rate. It is built in two levels: the
partition `mbt_part`, hardened once and placed four times, and the top
`mbt_top` with the combiner, filter, steering, AXI4-Lite slave and memory
BIST. The block holds ten SRAMs.

![Routed block of run mend-2 before metal fill: the four partitions in the west column behind the port buffer rows, the top's logic in the strip of 660 um to the east, its two SRAMs at the strip's ends](doc/mbt_top_routed.png)

## Status

**Release 2.2** is commit 1b4a40f. It mends one fault of Release 2.1 in the
top's AXI slave. The slave's ready outputs were cleared between `aclk` edges
when `rst_n` fell, so a master that sees the pins through part of the output
delay could take a transfer that the slave's own registers never saw, and no
response followed. The ready outputs now change only on `aclk` edges: an offer
made before the fall completes at the next edge and is answered with SLVERR,
and no ready output rises at an edge at which `rst_n` is low.

The bench's new step `reset_axi_taken`, in which the master sees the pins
5 ns before each edge and `rst_n` falls 3.8 to 4.9 ns before the edge that
takes the transfer, fails on Release 2.1's slave and passes on the mended one.
The project's synchronous-reset check now also fails any register that another
clock domain's reset clears, and it failed Release 2.1's netlist on the three
ready registers alone (`runs/mend-2.rst`). Only the top was laid out again
(mend-2). The partition's RTL and layout are Release 2.1's.

Both levels have **SIGNOFF PASS** from the sign-off command's `--release`
runs, part-release-4 and top-release-3, at commit 1b4a40f, on the layouts
of mend-2. The `--record` runs part-signoff-9 and top-signoff-9 also passed,
and their record `runs/signoff.csv` is committed as 1b4a40f. The hand-off
views and their five checks (views-5) and the project's own checks
(mend-2-checks) pass on the same layouts.

The top keeps Release 2.1's plan, a strip of 660 um east of the partition
column. The die is 2,185.76 x 3,043.34 um, 6,652,011 um2, within the outline
limit of 6,734,000 um2. The pin placer put the top's east, north and south
pins in other places along their edges than in Release 2.1
(`doc/integration.rst`). The partition's outline is 1,455.2 x 737.54 um,
1,073,268 um2, within its goal of 1,074,400 um2.

Closed on Release 2.2:

- sign-off of both levels with the release bars: setup, hold, recovery and
  removal in every mode and corner, port budgets, slew, capacitance, fanout,
  DRC with density over the merged block, antenna, LVS, equivalence,
  crossings, IR, power, coverage, mutants, the bench and gate-level runs,
  outlines, cell counts and the record;
- the project's own checks on the same layouts: utilization 52.0%, spares within 106.3 um, decap 92.6% and 96.0%, layers, scan shift through all 24 chains, reset state, synchronous reset of the crossing registers and of every register at an SRAM input, every asynchronous reset within its clock's domain, flat timing (setup +0.211 ns, hold +0.084 ns), flat IR at 1.25 x peak with each partition copy at its own power (13.47 mV on VSS, an estimate), and the gate-level bench with BIST of all ten SRAMs;
- the hand-off views of both levels and their five checks: GDS, abstract pins,
  constraints read back at every mode and corner, the partition's models
  within -0.035/+0.032 ns of flat timing and the top's within
  -0.040/+0.029 ns (bound 40 ps of optimism);
- CI in a fresh clone with no home folder: ci-11 at 6e26460, 7 of 7 steps; the later commits change documents, the record and the run records only.

Open on Release 2.2:

- the compact derivative's own area goal of 6,050,000 um2 (the row in
  `signoff/pending`), 10.0% over, where Release 2.0 was 4.7% over;
- the kit's extra DRC rules are left out of the top's whole runs, as in every
  release; they ran clean on the partition (part-signoff-9, 862 rules) and on
  Release 2.0's top in a run of their own, not on this top;
- mutants survive within the bars (85% and 70%): at the partition 27 of 30
  and 19 of 20 are caught, and the four survivors (a lost reset of
  `despread_last` and of `cfg_ack`, the fetch counter marking a set complete
  one word early, a BIST done flag that ignores a new start) are argued in
  `doc/verification.rst`; at the top 27 of 30 and 18 of 20, the five
  survivors of Release 2.1, where `u_dwell_ctrl.age` never reset is argued
  equivalent by reading alone, with no test;
- the bench's reset steps run only at one `aclk` phase and at the fall times
  and reset lengths that `doc/verification.rst` lists, and zero-delay runs
  cannot show a ready register left metastable by a fall of `rst_n` inside
  its setup and hold window, which the RTL gives the rest of the `aclk`
  cycle to settle;
- a core reset clears the BIST status word at once, and the TAP, which
  `rst_n` does not reset, can have a capture pending; a clear that lands on
  that capture's `tck` edge can give a torn word, as the review's hazard E3
  describes for a publish. The cleared word is published again after the
  release. This was found by reading and is not tested;
- `aresetn` still clears the ready outputs at once, because the interface
  wants every `s_axi_*` output 0 while it is low and AXI resets the master
  with it. The slave's request registers take its synchronous copy, so a fall
  of `aresetn` inside the setup and hold window of an `aclk` edge that takes
  a transfer can leave them unsettled. This was found by reading and is not
  tested;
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

The four-state simulator ran only the `reset_core` run of the new bench, and
it passed.

## Targets and results

The figures come from the Release 2.2 runs on the layouts of mend-2, whose
partition is Release 2.1's: part-signoff-9 and top-signoff-9 (`--record`),
part-release-4 and top-release-3 (`--release`), mend-2-checks (the project's
own checks) and views-5 (the view checks). The tapeout checklist,
`doc/checklist.rst`, gives every row in full, and `runs/mend-2.rst` the runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, every mode and corner | 0 ns or better | +0.831 ns (slow) | part-signoff-9 |
| Partition hold, every mode and corner | 0 ns or better | +0.135 ns (fast) | part-signoff-9 |
| Partition static IR, 1 x peak (bench's peak window, 130,217 to 131,742 ns) | 0.5% | 0.096% (1.15 mV), 29.60 mW | part-signoff-9 |
| Partition DRC, antenna, LVS | clean | clean (862 rules with the extra rules) | part-signoff-9 |
| Partition utilization | 52% +- 2 | 52.0% | mend-2-checks |
| Partition outline | at most 1,074,400 um2 | 1,073,268 um2 (1,455.2 x 737.54 um) | part-signoff-9 |
| Partition cells | at most 51,000 | 20,331 logic (20,831 synthesized) | part-signoff-9 |
| Top setup, every mode and corner | 0 ns or better | +0.127 ns (slow) | top-signoff-9 |
| Top hold, every mode and corner | 0 ns or better | +0.111 ns (fast) | top-signoff-9 |
| Top static IR, ten TopMetal2 taps, 1 x peak (same window) | 1.1% | 0.80% (9.60 mV on VSS), 154.1 mW | top-signoff-9 |
| Top DRC with density over the whole die, antenna, LVS | clean | clean (590 rules; extra rules not run) | top-signoff-9 |
| Flat IR, 1.25 x peak, each copy at its own power (estimate, typical corner) | 2% (24 mV) | 13.47 mV on VSS, 12.84 mV on VDD | mend-2-checks |
| Flat timing, both levels (flow extraction) | 0 ns or better | setup +0.211 ns, hold +0.084 ns | mend-2-checks |
| Hand-off models against flat timing | 40 ps optimism, 100 ps pessimism | partition -0.035/+0.032 ns, top -0.040/+0.029 ns | views-5 |
| Latency, west to east | 10 cycles | 9 | top-signoff-9 |
| Combined sample interval | 4 cycles | 4 | top-signoff-9 |
| Update after a dwell | 1,000 cycles | 417 | top-signoff-9 |
| BIST of ten SRAMs from the TAP, final netlist | pass | status 00000001 | mend-2-checks |
| Scan shift through every chain | every bit | 24 chains (20 at the top, 20,545 flops), 0 wrong | mend-2-checks |
| SRAM inputs reset synchronously, both levels | every register | 992 SRAM input pins, 0 registers with an asynchronous reset | mend-2-checks |
| Asynchronous resets within their clock's domain, both levels | every register | 0 registers reset from another domain | mend-2-checks |
| Spares: 1% of instances, reach | 150 um | 105.4 um (partition), 106.3 um (top) | mend-2-checks |
| Decap in free sites | 80% | 92.6%, 96.0% | mend-2-checks |
| Mutants, top | 85%, 70% | 27 of 30, 18 of 20 | top-signoff-9 |
| Top outline | at most 6,734,000 um2 | 6,652,011 um2 (2,185.76 x 3,043.34 um) | top-signoff-9 |
| Top cells, own logic | at most 45,000 | 29,081 logic (30,705 synthesized) | top-signoff-9 |
| Mutants, partition | 85%, 70% | 27 of 30, 19 of 20 | part-signoff-9 |
| Coverage, lines and branches | 90% | 99.6/98.7% (partition), 98.5/95.3% (top) | part-signoff-9, top-signoff-9 |

The two IR rows are each level's own share of the specification's 2% at
1.25 times peak power. The command reads both at 1 x peak in the same
window, and static drop scales with current, so the shares 0.5% and 1.1%
add to 1.25 x (0.5% + 1.1%) = 2% where the drops add at a partition's cells.

## Earlier releases

| Release | Commit | What it is |
|---|---|---|
| 2.1 | 425e3f6 | four faults of Release 2.0 mended, both levels laid out anew (mend-1), strip of 660 um (6,652,011 um2), SIGNOFF PASS (`runs/mend-1.rst`) |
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

`.ci/run` installs what the checks need and runs `make ci`. Run ci-11, in a fresh clone of commit 6e26460 with no home folder set, passed all seven steps in about 42 min beside the sign-off runs; the commits after it change documents, the record and the run records only. The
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
only on its passing run of the same GDS. Release 2.2 was made in one build
folder: mend-2 is `make top` and the sign-off ECO stage at 8 threads, on the
partition that Release 2.1 left there, and the one `make signoff` at commit
6e26460 found every layout stage up to date (its new extraction of the top
gave the same parasitics, so the ECO stage did not run again) and ran the two
record runs, the views and the own checks (`runs/mend-2.rst`).
