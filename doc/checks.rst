Brooklime-MBT project checks
============================

Brooklime-MBT is built in two levels, the partition ``mbt_part``, placed four
times, and the top ``mbt_top``. The sign-off command judges most of the
targets of both levels. This page describes the short checks that the project
runs itself for the targets that the command does not measure: utilization,
spare cells, decap, routing layers, scan shift, the state of the control
outputs after reset, flat timing and flat IR drop across the hierarchy, and the
project's bench on the gate-level netlists of the whole block.

Running the checks
------------------

Each check has its own folder under ``checks/`` and a make target in
``checks/checks.mk``. ``make own-checks`` runs them all and fails if any fails.
Every target prints its progress and ends with one line of the form
``CHECK <name> PASS|FAIL <figure>``, and exits non-zero on a failure. A check
writes one result for each level or run under ``build/checks/<name>/``, or
under the folder that ``CHECKS_OUT`` names. A level that leaves no result,
because its input is missing or its tool stopped, counts as failed, so a check
that cannot run never passes.

To check the final layouts and netlists of both levels, you run::

    make own-checks CHECK_STAGE=final PART_GATES=build/mbt_part/final.v \
      TOP_GATES=build/mbt_top/final.v CHECKS_OUT=build/checks_final \
      CHECK_THREADS=4 THREADS=4

After the sign-off ECO stage (``make eco``), the top's layout is ``6_eco``:
add ``TOP_STAGE=6_eco TOP_FINAL_STAGE=6_eco`` and name
``build/mbt_top/6_eco.v`` in ``TOP_GATES``, as ``make signoff`` does.
Another ``CHECKS_OUT`` keeps the run apart from ``build/checks``. The checks
only read the level folders, so they can run while the flow builds other
versions elsewhere.

=========================== ================================================= ===============
Target                      Measures                                          Levels
=========================== ================================================= ===============
``check-utilization``       standard cell area over the free core             partition
``check-spares``            spare count, kinds, tied inputs and reach         both
``check-decap``             decap share of the free row sites                 both
``check-layers``            layers of signal and supply wires                 both
``check-scan-shift``        shift through every chain in simulation           both
``check-reset-state``       control outputs known after reset, four states    both
``check-flat-timing``       setup and hold of the flat block, every mode      whole block
``check-flat-ir``           static drop from the ten TopMetal2 taps           whole block
``check-gate-bench``        BIST through the TAP and the workload             whole block
``check-sync-reset``        no asynchronous reset before the crossing or an   both
                            SRAM input, and none from another clock's reset
=========================== ================================================= ===============

The layout checks read a level's DEF with OpenROAD's database. By default they
read the placed stage, ``build/<level>/2_place.def``, and ``CHECK_STAGE=final``
points them at the final layouts once the levels are routed. The simulations
run in the simulator that ``SIM`` names in the tool settings, four-state and
from X, with the kit's cell models and the SRAMs' behavioural models. The kit's
cell models feed every input through a delayed copy that only their timing
checks drive, so ``check-cells`` writes a copy without the timing blocks under
``build/checks/cells/``, and all gate-level runs read that copy.

Utilization
-----------

``checks/utilization/utilization.py`` sums the area of every standard cell but
fill and decap, spares included, and divides it by the core area less the
SRAMs and their 10 um halos. A halo is clipped to the core, so an SRAM in a
corner loses it on its two outer sides. The target is 52% within 2 points, as
the Brooklime-MBT requirements and the architecture's floorplan section define
it, measured on the routed partition. IHP's rows need no tap cells, so none are
counted.

The floorplan check of the placed design (``make check-floorplan``) gives a
slightly higher figure, 51.0%, because it divides by the rows left beside the
SRAMs rather than by the core geometry.

The check does not look at the top, whose utilization has no target, nor at
local density.

Spare cells
-----------

``checks/spares/spares.py`` finds the spares by their instance name, which
begins with ``spare_``, so the flow must use that prefix when it adds them. Tie
cells with the prefix are the spares' tie-offs and are not counted. At each
level the check requires

* at least 1% of the level's instances, counting every standard cell but fill
  and decap, spares included,
* at least one scan flop kind and at least two kinds of logic gate, where a
  kind is the cell's function without its drive strength,
* every input of every spare on a supply net or on a net driven by a tie cell,
  except a flop's clock pin, which may hang on the clock so that an ECO can
  use the flop without a new clock branch,
* and from the centre of every other standard cell, a Manhattan distance of
  at most 150 um to the centre of the nearest spare of each kind.

The limits are the requirements' 1% per level and 150 um. The architecture's
budget table reaches the same reach by clusters on a grid of at most 100 um
with every kind in each cluster. The check measures the reach itself and does
not check the grid.

Decap
-----

``checks/decap/decap.py`` counts the row sites, the sites taken by every cell
that is not fill or decap (spares included), and the sites taken by decap
cells (``sg13g2_decap_*``). Fill cells (``sg13g2_fill_*``) count as free. The
requirements ask for decap in at least 80% of the free row sites left after
spares. The check counts sites and does not check that the decap cells are
legally placed, which the sign-off command's placement check covers.

Routing layers
--------------

``checks/layers/layers.py`` walks every routed signal net and the supply
wires. It holds each level to the architecture's layer table:

=========== ============================== ======================================
Level       Signals                        Supply wires
=========== ============================== ======================================
Partition   Metal1 to Metal5               Metal1 rails, Metal5 straps, TopMetal1
Top         Metal1 to TopMetal1            Metal1 rails, TopMetal1, TopMetal2
=========== ============================== ======================================

Signal pins are held to the signal layers. Supply vias, and the small patches
that the grid adds to a via stack for the spacing rules, may lie on the layers
between two supply layers, so they are held only to the highest supply layer.
A layout without a single routed signal net fails, since its signal layers
cannot be seen.

Scan shift
----------

``checks/scan_shift/trace_chains.py`` reads a level's layout, writes its
netlist and traces each chain back from its scan output to a scan input,
through repeaters, the ``test_mode`` gate at the output and each scan flop's
``SCD`` pin. At the top, a chain that leaves a partition continues with that
partition's traced chain, so chains 0 to 15 count the partitions' flops as
well. ``write_bench.py`` then writes a bench that holds ``test_mode``,
``scan_en`` and the resets at 1, runs ``clk`` and ``aclk`` in phase at 40 ns,
and shifts a pseudo-random pattern into every chain for twice the longest
chain plus 40 cycles. Every chain must give X at its output until its own
length has passed, which shows that no shorter path exists, and then every bit
that went in, inverted where the chain passes an odd number of inverters.

The requirements ask for a scan shift simulation through every chain. The
check does not simulate capture, and it does not check the chain plan (length
balance, one clock per chain, no synchronizer at a chain's end), which the
floorplan check covers.

Reset state
-----------

``checks/reset_state/write_bench.py`` reads the ports of a level's synthesized
netlist and writes a bench that holds every input at 0 with ``test_mode`` and
``scan_en`` low, runs ``clk`` at 7.518 ns, ``aclk`` at half that rate and
``tck`` at 40 ns, and holds every reset low for 30 ``clk`` cycles before it
releases them and runs 200 more. From the tenth cycle of reset on, it samples
the control outputs on every falling ``clk`` edge and fails if any is X or Z:

=========== ========================================================================
Level       Outputs
=========== ========================================================================
Partition   ``psum_valid``, ``corr_valid``, ``cfg_ack``, ``dwell_fetched``,
            ``bist_idle``, ``bist_done``
Top         ``beam_valid``, ``steer_valid``, ``nav_ready``, ``s_axi_awready``,
            ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
            ``s_axi_rvalid``, ``tdo_en``
=========== ========================================================================

The top runs with the partition's synthesized netlist in its four places. The
check covers idle inputs only. A data output may stay unknown, and an output
that becomes unknown only under traffic is left to the bench on the netlists.

Flat timing
-----------

``checks/flat_timing/flat_timing.tcl`` runs in the layout tool, which takes
OpenROAD's commands and times a large flat netlist quickly, once for each mode
(``func``, ``shift``, ``bist``) and corner (slow and fast). It reads the
corner's cell and SRAM libraries, the partition's and the top's final
netlists, links ``mbt_top`` with the four partitions as netlists, reads the
top's parasitics and the partition's under each instance path, reads the
top's constraints of the mode with propagated clocks, and reports the worst
setup and hold slack. Both must be zero or more in every run. The 5% variation
comes from the constraints. The final netlists and parasitics are expected at
``build/<level>/final.v`` and ``build/<level>/final.spef``, and each file
may be named with a make variable. A missing file fails the run with its name.

After reading the parasitics, the script lists every driver that has none. A
driver whose net has a load fails the run, because its wire would be timed as
free, as a partition's file that did not match or a cut file would leave it.
Extraction writes no net without a load, so the outputs of the unused spare
cells (1,794 drivers in run checks-final-1) are counted but allowed. Each run
names the start and end of its worst setup and hold paths in its progress
lines, and the log holds both paths in full.

``make check-flat-timing-dry`` proves the script on what exists. It times the
netlists that ``check-scan-shift`` writes from the layouts under check, with
ideal clocks and no parasitics. It also gives the SRAM clock pins inside the
partitions their 0.9 ns early latency, which each level's own constraints give
them before the clock tree. Its figures only show that the script works.

Flat IR drop
------------

The requirements limit the static drop to 2% per rail (24 mV) at 1.25 times
the peak power, fed from five TopMetal2 taps per rail, three on the north edge
and two on the south. ``check-flat-ir`` sums the two levels' drops rather than
solving the merged layout, in three steps:

#. ``checks/flat_ir/peak_activity.sh`` runs the bench's workload on the final
   netlists to find its peak window, runs it again with
   ``checks/flat_ir/peak_dump.sv`` bound into the bench to dump that window,
   and shifts the dump to start at time 0. The timer takes a dump to run from
   time 0 to its last time, and the simulator closes a dump only at the end of
   the run, so without the shift the activity came out some 70 times too low.
   Both runs must exit cleanly with ``BENCH PASS``, the second must find the
   same window, and the dump must count in picoseconds and end with its
   ``$dumpoff``, since the shift and the cut rely on both.
#. ``checks/flat_ir/flat_ir.tcl`` solves the routed partition with its
   parasitics once for each copy, ``u_part0`` to ``u_part3``. The dump covers
   the whole block, so each run reads the activity under that copy's scope
   (``mbt_tb/dut/u_part2`` for ``u_part2``) and finds that copy's power. It
   solves both rails from the partition's TopMetal1 pins and writes the copy's
   power and worst drop to ``mbt_part_<copy>.ir``, beside its result
   ``mbt_part_<copy>.result``. ``IR_COPIES`` names the copies, all four by
   default.
#. The same script then checks the tap list that the flow writes beside the
   top (``build/mbt_top/taps.txt``) before it reads anything else. Each rail
   must have three taps on the north edge and two on the south, all on
   TopMetal2. It then reads the routed top, gives each partition instance the
   power of its copy, and solves both rails from the taps. For each copy it
   adds the copy's own drop to the top's drop at that instance, and the figure
   of a rail is the worst of these four sums and the top's own drop. The run
   fails unless the top holds exactly four partition instances and every one
   of them has figures from its run, and it fails on figures of a copy that
   the top does not hold.

In every run, every pin of the layout must take its activity from the dump. A
pin that the dump misses would take the timer's default activity, and a scope
that matches nothing would leave the power a guess, so either fails the run.

Static drop is linear in current, so the check takes the workload's activity as
it is and scales the drop by 1.25. The power comes from the typical libraries.
The solver attaches each partition instance at one node, so the top's drop at
a partition is read at that node and not along its TopMetal1 stripes. The
check does not cover dynamic drop or electromigration.

``make peak-window`` shows what the bench's peak window holds, and
``make ir-maps`` draws both rails of each level from a run of this check.
Both are described with the power grid in the physical design document. The
partition's map shows the copy with the largest own drop, and the block's map
adds each copy's own map to the top's drop at that copy's node. The drawing
fails unless its worst point equals the check's sum, and ``make ir-maps-bad``
shows it failing on a missing, a garbled and a changed result.

``make check-flat-ir-dry`` runs the same steps on the placed levels without
parasitics, with the activity of the synthesized netlists. The repair buffers
of the placed layout are not in that dump, so the dry run needs only some pins
from it. Where the tap list is missing it goes on from the top's own supply
pins and fails.

Results of flat-ir-2
~~~~~~~~~~~~~~~~~~~~

Run flat-ir-2 (build of commit 54aa00a) ran ``check-flat-ir`` with the
options that ``make signoff`` gives the own checks, on the partition's
``final`` layout and the top's ``6_eco`` layout, with the workload's peak
window from 130,217 ns to 131,742 ns. It passed. The drops below are in mV,
the own drop at 1 times the peak and the sum at 1.25 times the peak:

=========== ========== ============ ============ ============ ============ ============ ============
Copy        Power (mW) Own drop VDD Own drop VSS Node VDD     Node VSS     Sum VDD      Sum VSS
=========== ========== ============ ============ ============ ============ ============ ============
``u_part0`` 30.54      1.49         1.09         3.16         2.88         5.81         4.96
``u_part1`` 30.34      1.51         0.89         8.80         9.82         12.88        13.38
``u_part2`` 30.38      1.50         1.03         9.06         9.68         13.19        13.39
``u_part3`` 30.26      1.48         0.95         4.05         4.30         6.91         6.56
=========== ========== ============ ============ ============ ============ ============ ============

The top's own worst drop was 11.76 mV on VDD and 12.60 mV on VSS at 1.25
times the peak. The worst sum on both rails is at ``u_part2``, so the check's
figure is 13.19 mV on VDD and 13.39 mV on VSS against the limit of 24 mV. The
solver took 159 mW for the whole block, of which the four copies draw
121.5 mW. These figures are estimates, because they rest on the typical
corner and on zero-delay activity.

The four copies draw within 1% of each other. The bench's workload marks
every sample valid on all four ports in every slot, so the copies correlate in
the same cycles. Their data come from the same source with the same
statistics: hashed noise and chip signs for each port, and amplitudes that
grow by 100 per partition on some 3,000. The clock tree and the flops, some
two thirds of each copy's power, hardly change with the data (15.8 mW to
16.0 mW in the flops). The cell reload writes the phase tables one partition after another
from ``u_part0``, and in this window only the table SRAMs of ``u_part0`` and
``u_part1`` draw access power (13 uW and 6 uW). The drops at the nodes differ
far more than the powers, because the copies stand in one column from north to
south and ``u_part1`` and ``u_part2`` lie in its middle, furthest from the taps
on both edges.

Run with ``IR_COPIES`` naming ``u_part9`` in place of ``u_part3``, the check
failed as it must. The copy's run found 0 pins in its scope and 92,609
without activity, and the top's run stopped on the missing
``mbt_part_u_part9.ir``.

Bench on the netlists
---------------------

``check-gate-bench`` runs the project's bench, ``tb/mbt_tb.sv``, unchanged
with ``+test=bist_tracking`` and ``+test=workload`` on the gate-level netlists
of the whole block, the top's with the partition's in its four places. The
bench's own sources stand in ``checks/gate_bench/files.f``. BIST runs March C-
on all ten SRAMs from the TAP, and the workload reports the latency and the
update time. A run passes when the simulator exits cleanly and the bench's
last line is ``BENCH PASS``, and the workload only when its latency is at most
10 cycles and its update time at most 1,000 cycles, the requirements' limits.
The bench itself holds the latency but not the update time. By default the check runs on the synthesized netlists
(``build/<level>/synth.v``), and ``PART_GATES`` and ``TOP_GATES`` name the final
ones once they exist. The netlists run without delays. The SRAM models keep
their own timing checks, which warn about hold on the zero-delay netlist some
two thousand times in a BIST run. The warnings are left out of the progress
lines, and the runs pass with them.

Compact derivative
------------------

``make compact-checks`` runs the same checks on the compact derivative's
layout (``build/compact/6_eco``) with its taps and netlist, into
``build/checks_compact``, and adds ``make compact-check-floorplan``. With the
derivative's plan loaded, the floorplan check also holds the strip's width to
the plan within one TopMetal1 stripe, the beam state SRAM in the south-east
corner, and every north and south pin west of the SRAMs' halos. The same
check on a placement of another width (the plan at 520 um against the 560 um
layout) and on the release's SRAM places (trial h520r) fails those targets.

``make compact-cuts`` counts the nets across the strip's cuts
(``scripts/cut_count.py``). It fails when the layout has not four partitions,
or lacks its units, tracks, components or nets; ``make compact-cuts-bad``
counts a copy of the derivative with ``u_part2`` taken out, which fails as
it must. The congestion and placement pictures (``scripts/congestion_map.py``,
``scripts/unit_map.py``) fail on a DEF with no die area or no blocks.

Results of the release runs
---------------------------

The own checks ran at the end of ``make signoff`` in run closing-2 (commit
e5b7982, from a clean clone), and again in run release-1 at commit eddbb3a,
whose flat IR check gives each partition copy its own power. Both ran on the
partition's ``final`` layout and the top's ``6_eco`` layout, the layouts
that the release runs part-release-2 and top-release-1 judged. All ten
passed in both; the figures below are release-1's
(``runs/release-1-own-checks.txt``):

=========================== ======= ======================================================
Check                       Result  Figure
=========================== ======= ======================================================
utilization                 PASS    partition 52.2% (target 52% +/- 2)
spares                      PASS    partition 312 of 259 needed, reach 102.5 um; top 804
                                    of 427 needed, reach 104.3 um (limit 150 um); nand2,
                                    nor2 and scan flop at each level
decap                       PASS    92.7% of free sites at the partition, 95.8% at the top
layers                      PASS    25,866 partition nets on Metal1 to Metal5, 41,894 top
                                    nets on Metal1 to TopMetal1, supply on the planned
                                    layers
scan_shift                  PASS    partition 4 chains of 900 flops; top 20 chains with
                                    20,532 flops; no bit wrong
reset_state                 PASS    0 of 6 partition and 0 of 9 top outputs unknown
flat_timing                 PASS    setup +0.322 ns (func and bist, slow), hold +0.116 ns
                                    (fast, every mode), flow extraction
flat_ir                     PASS    VDD 13.19 mV, VSS 13.39 mV at 1.25 x peak (limit
                                    24 mV), estimate; copies at 30.26 to 30.54 mW
gate_bench                  PASS    BIST status 00000001; latency 9, interval 4, update
                                    417 cycles
sync_reset                  PASS    84 crossing registers, none with an asynchronous reset
=========================== ======= ======================================================

The flat IR figure rests on the typical Liberty and zero-delay activity in
the window 130,217 to 131,742 ns of the workload run; it is an estimate. In
closing-2 the earlier form of the check, with every copy at ``u_part0``'s
power, read 13.24 mV and 13.69 mV.

Earlier runs
------------

Placed levels
~~~~~~~~~~~~~

These come from one run of ``make own-checks`` on the placed levels (stage
``2_place``) and the synthesized netlists of both levels.

=========================== ======= ================================================================
Check                       Result  Figure
=========================== ======= ================================================================
utilization                 PASS    partition 50.7% when placed, the target applies when routed
spares                      FAIL    no spares in either level yet (233 needed in the partition,
                                    360 in the top)
decap                       FAIL    0.0% at both levels, no decap placed yet
layers                      FAIL    no routed signal net, supply wires already on the planned
                                    layers
scan_shift                  PASS    partition 4 chains of 900 flops, top 20 chains with 20,463
                                    flops along them, no chain wrong
reset_state                 PASS    0 of 6 partition and 0 of 9 top outputs ever unknown
flat_timing                 FAIL    final netlists and parasitics missing
flat_ir                     FAIL    final netlists and routed layouts missing
gate_bench                  PASS    synthesized netlists, BIST status 00000001 (done, no SRAM
                                    failed), workload latency 9 cycles and update 419 cycles
=========================== ======= ================================================================

The dry runs on the same inputs gave these figures, which only show that the
scripts work:

* ``check-flat-timing-dry``, placed netlists with ideal clocks and no
  parasitics: worst setup +1.240 ns (``func`` and ``bist``, slow corner) and
  worst hold -0.002 ns (fast corner, every mode, at ``u_axi_slave.ack_seen``
  on a ``clk`` to ``aclk`` path). Hold before the clock tree is not
  meaningful.
* ``check-flat-ir-dry``, placed levels without parasitics, with the activity
  of the workload's peak window (130,036 ns to 131,577 ns) on the synthesized
  netlists: the partition draws 20.9 mW and its own drop is 0.58 mV on VDD and
  0.69 mV on VSS, and the block draws 104 mW. The placed top has no tap list
  yet, so the run named one with ``TOP_TAPS``, written by the flow's tap
  script on the placed top with the top's tap shares. Fed from those ten taps
  the sum came to 11.78 mV on VDD and 11.44 mV on VSS at 1.25 times the peak,
  against 24 mV. These are estimates, without parasitics, at the typical
  corner and with the activity of the synthesized netlists.

Routed partition
~~~~~~~~~~~~~~~~

The partition was routed while these checks were written. The same checks, run
with ``CHECK_STAGE=final`` and with ``PART_GATES`` naming
``build/mbt_part/final.v``, gave these figures for the partition. The top was
not yet routed, so each of these checks still failed at the top.

=========================== ======= ================================================================
Check                       Result  Figure for the routed partition
=========================== ======= ================================================================
utilization                 FAIL    54.1%, above the band of 50% to 54%
spares                      PASS    312 spares of 252 needed, nand2, nor2 and scan flop, worst
                                    reach 100.1 um
decap                       PASS    91.8% of the free sites
layers                      PASS    25,202 signal nets on Metal1 to Metal5, supply on Metal1,
                                    Metal5 and TopMetal1
scan_shift                  PASS    4 chains of 900 flops, no chain wrong
reset_state                 PASS    0 of 6 outputs unknown, and 0 of 9 at the synthesized top
                                    around the routed partition
gate_bench                  PASS    routed partition in the synthesized top, BIST status 00000001,
                                    latency 9 cycles, update 419 cycles
flat_ir, partition's run    PASS    30.4 mW with its parasitics and the workload's peak window,
                                    own drop 1.17 mV on VDD and 1.12 mV on VSS at 1 x peak
=========================== ======= ================================================================

The partition's own drop, 1.46 mV at 1.25 times the peak, lies well inside its
share of 0.625% (7.5 mV). The activity for that run came from the routed
partition's netlist inside the synthesized top, so it is an estimate for the
top's part of the block.

Failing on damaged inputs
-------------------------

``make own-checks-bad`` writes damaged copies of the inputs under
``build/checks/bad/`` and runs each check on them. It passes only when each
damaged copy fails its check and each sound copy with added spares, decap or
routes passes, so that a check that always fails is seen as well as one that
always passes.

The copies are made from the layouts under check. A final layout already holds
the flow's spares and decap, so the damage scripts rename the flow's spares
(``flow_spare_*``) and turn its decap into fill cells of the same width before
they add their own, and a routed net takes the added wire as one more piece of
its route. Only what the damage scripts add is then judged. Without this, on the
final layouts the sound spare clusters failed on the flow's own spares, the
case with 75% of added decap passed on top of the flow's own decap, and no wire
was added to the routed nets, so the TopMetal1 case passed. The flat IR case
with a short tap list replaces the case of missing routed layouts, which the
final layouts would now pass after the full IR run, and the flat timing case
with cut parasitics is new.

With the options of checks-final-1, ``make own-checks-bad`` passed in 614 s
and gave the results below. ``make check-sync-reset-bad`` is a target of its
own, and its rows come from its run on the synthesized netlists of Release
2.1 before the mend of run mend-2. The row on the update time comes from the placed levels and was run by
hand, since it replays a log in place of the simulator.

============= ================================================================ ========== ==================================
Check         Input                                                            Expected   Seen
============= ================================================================ ========== ==================================
utilization   partition with one stray row, which widens the core              FAIL       FAIL, 20.9%
spares        both levels with a nand, a nor and a scan flop every 100 um,     PASS       PASS, reach 146.7 um and 139.7 um
              inputs tied low
spares        as above, no scan flop in the partition's east half              FAIL       FAIL, reach 838.6 um
spares        as above, one nand input in every cluster left open              FAIL       FAIL, 98 untied inputs
decap         decap in 85% of the free sites at both levels                    PASS       PASS, 85.0%
decap         decap in 75% of the partition's free sites                       FAIL       FAIL, 75.0%
layers        20 partition nets on Metal2, 20 top nets on TopMetal1            PASS       PASS
layers        20 partition nets on TopMetal1                                   FAIL       FAIL, 20 shapes off the plan
scan_shift    partition with one scan flop's ``SCE`` pin unconnected           FAIL       FAIL, chain 2 gives X in cycle
                                                                                          900
scan_shift    partition with one scan flop's ``SCD`` pin unconnected           FAIL       FAIL, chain open, no result
reset_state   partition netlist with every ``RESET_B`` tied high               FAIL       FAIL, 4 of 6 outputs unknown
gate_bench    the same partition netlist                                       FAIL       FAIL, AXI write response
                                                                                          never came
gate_bench    the workload's own log with the update time raised to 1,419      FAIL       FAIL, update over 1,000
              cycles, replayed in place of the simulator
flat_timing   dry run with one partition instance of an unknown module         FAIL       FAIL, 3 partitions linked
flat_timing   final partition netlist missing                                  FAIL       FAIL, file named
flat_timing   partition parasitics cut after the first 1,000 nets              FAIL       FAIL, 96,084 driven nets without
                                                                                          parasitics
flat_ir       tap list without its first VDD tap on the north edge             FAIL       FAIL, VDD has 2 north taps
sync_reset    top netlist with ``u_regs.core_ready`` reset from ``rst_n``      FAIL       FAIL, 1 with an asynchronous
                                                                                          reset
sync_reset    top netlist with ``u_axi_slave.s_axi_arready`` reset from        FAIL       FAIL, 1 reset from another
              ``rst_n``                                                                   domain
============= ================================================================ ========== ==================================

Synchronous reset of the crossing and SRAM input registers
----------------------------------------------------------

``make check-sync-reset`` reads the netlist of each level (``PART_GATES``, and
``TOP_FINAL_GATES``, which is ``TOP_GATES`` unless you name another) and holds
two groups of registers to have no asynchronous reset. Each must have its
``RESET_B`` pin, and ``SET_B`` where the cell has one, on a tie-high net,
directly or through buffers and inverters.

The first group drives the ``clk``/``aclk`` crossing of the top:
``req_toggle``, ``req_write``, ``req_addr``, ``req_wdata`` and
``slave_ready`` of the AXI slave, and ``ack_toggle``, ``ack_error``,
``ack_rdata`` and ``core_ready`` of ``mbt_regs``. No reset can then change
them between clock edges, and the timing check of the data paths into these
registers covers their reset, which the zero-delay simulation cannot show.

The second group is every register that drives an input of an SRAM macro, at
either level. The SRAM contents must be kept across a core reset, so every
macro input must change only on clock edges when ``rst_n`` is asserted. A
register with an asynchronous clear that drives an address, enable, data,
mask or BIST pin changes between clock edges instead, and the macro can then
write a wrong word. The check finds the macros by their cell name
(``RM_IHPSG13_1P_*``) and traces every input pin except ``A_CLK`` and
``A_BIST_CLK`` back through the combinational cells. It stops at these
sources:

================================================ ==========================================
Source                                           Verdict
================================================ ==========================================
Flip-flop or latch, reset pins held high or none passes
Flip-flop or latch with any other reset net      fails, listed with its output and reset
                                                 nets and the SRAM pins that it reaches
Tie cell or constant                             passes
Input port, or an ``mbt_part`` output in the top passes, listed with the SRAM pins that it
                                                 reaches
SRAM output                                      passes, listed
Net that resets a register elsewhere             fails
Clock gate output, or a net without a driver     fails
================================================ ==========================================

The four ``mbt_part`` instances are black boxes in the top, so the top's run
also reads the partition's netlist for their port directions. Every cell of
the kit's standard cell library is known to the script by name and pin. A
cell, pin or line that it cannot classify or parse fails the level, and so
do a level without SRAM macros and an SRAM input that is left unconnected.
Note that a latch is taken as a register, so the path through a transparent
latch is not followed, and that a partition output which reaches a top SRAM
is listed but judged at neither level.

The check also keeps every asynchronous reset within its clock's domain. It
traces each register's clock pin back through buffers, inverters and clock
gates to a clock port, and the cone of each reset pin that is not held high
back through the combinational cells. The cone may hold only that clock's
reset port, ``test_mode`` (the scan bypass) and the registers of that clock's
reset synchronizer:

=========== =========== ============================== ===================
Clock       Reset port  Synchronizer                   Level
=========== =========== ============================== ===================
``clk``     ``rst_n``   ``u_core_reset``               top
``aclk``    ``aresetn`` ``u_axi_reset``                top
``tck``     ``trst_n``  ``u_tap_reset``                top
``clk``     ``rst_n``   none                           partition
=========== =========== ============================== ===================

A register cleared by another domain's reset changes between the edges of
its own clock, so the registers of that clock which the reset does not clear
can see a value that is still changing, and a master beyond a port can see a
different one. A register whose clock cannot be traced to a listed port
fails the level as well. The figure gives the registers counted on each
clock.

``make check-sync-reset-bad`` holds every ``RESET_B`` of both synthesized
netlists high, and both copies must pass. From those copies it puts
``u_cfg.table_men``, ``u_regs.core_ready`` and ``u_axi_slave.s_axi_arready``
back on ``rst_n`` and leaves ``A_DLY`` of both partition macros open, and each
of these four copies must fail.

What is not covered
-------------------

No gate-level run here uses delays or SDF, so the bench, the reset state and
the scan shift show function only. Timing comes from the flat timing check.

The flat IR figures rest on the typical Liberty, on zero-delay activity without
glitches, and on the bench's peak window, which overlaps a cell reload with the
update of dwell 2. In that window of checks-final-1 the phase table SRAM of
``u_part0`` was enabled in 2% of the cycles and never read, and the history
SRAM was idle, so the SRAMs' read power is not in the figure. Each partition
instance is attached at one node, and each copy's worst own drop is added to
its node's drop, though the two need not lie at the same point. The window is
the block's peak, which need not be each copy's own. Dynamic drop and
electromigration are not checked.

The spares check passes on the final layouts of both levels in release-1
(reach 102.5 um at the partition and 104.3 um at the top). It reads the
distance from each logic cell to the nearest spare of each kind, not the
routing room around the spares, so it does not show that an ECO can reach
them within the routing. ECO 1 met that weakness: with every other wire held, nine of the
spares nearest the BIST logic were passed over, because other nets' wires
cover their outputs (eco-2).
