Brooklime-MBT physical design
=============================

Brooklime-MBT is built in two levels. The partition ``mbt_part`` is placed and
routed once, and the top ``mbt_top`` places four copies of it (``u_part0`` to
``u_part3``) beside its own logic and two SRAMs. This page gives the floorplan
of both levels, the power grid, the clock plan, the scan chains and the port
budgets of the partition, with the sizes derived from the runs that made them.
The run names refer to the table in ``runs/runs.csv``. Figures of the top rest
on the partition's views from its routed and filled layout (part-route-4).

You build every stage with ``make``: ``make part`` and ``make top`` take each
level to its merged GDS, ``make views`` writes the hand-off views of both
levels, ``make check-floorplan`` holds both placed levels to the targets
below, and ``make pictures`` draws them. Each stage is a target of its own
(``build/<level>/<stage>.odb``) and is redone when the content of its inputs
changes.

Partition floorplan
-------------------

.. figure:: mbt_part_routed.png
   :width: 600

   The routed partition, run part-route-5, before metal fill.

The phase table ``u_table`` lies against the north edge in R0 and the
correlation history ``u_history_sram`` against the south edge in MX, both flush
with the west edge, so both pin edges face the middle band. The sample pins
``smp_*`` are on the west edge and every other pin is on the east edge, on
Metal3. The datapath flows east through the middle band.

The outline is derived from the synthesized cell area with scan flops, so that
the routed partition reaches the utilization target of 52%. Utilization counts
every standard cell but fill and decap, over the rows left beside the SRAMs
and their halos. The growth from the synthesized cells to the routed ones is
the one that part-route-3 measured: 391,323 um² grew to 440,128 um² through
placement repair, the clock tree, spares and the port buffers, a factor of
1.125. The rows beside an SRAM are cut whole, so each SRAM with its halo
takes 35 rows.

===================================== ===================== =====================
Quantity                              Value                 Source
===================================== ===================== =====================
Standard cells with scan flops        391,323 um²           run part-route-4
Growth to the routed partition        1.125                 run part-route-3
Rows for standard cells at 52%        846,612 um²           derived
SRAMs with halos, whole rows          2 x 794.48 x 132.3 um 10 um halo, 35 rows
Core area                             1,056,832 um²         derived
Aspect (height over width)            0.5
Core                                  3,018 sites x 193     1,448.6 x 729.5 um
                                      rows
Die                                   1,456.6 x 737.5 um    4 um margin
Utilization, routed                   51.8%                 run part-route-4
Utilization, project check            51.4%                 run part-route-4
===================================== ===================== =====================

The routed cells came to 438,136 um². The project's check
(``make check-utilization CHECK_STAGE=final``) divides by the core less the
SRAMs and their halos as drawn, which is 1,900 um² more than the rows hold,
so it reads 0.4 points below the flow's own figure. Both are within the band
of 50% to 54%.

Signals route on Metal2 to Metal5; Metal1 carries only the cells' pins and the
rails.

Top floorplan
-------------

.. figure:: mbt_top_routed.png
   :width: 400

   The routed top, run top-route-17, before metal fill, with the partitions'
   abstracts.

The four partitions stack in one column near the west edge, ``u_part0`` at
the north. West of the column, a band of rows 36 um wide (26 um of rows after
the partitions' 10 um halo) holds the buffers of the sample ports, their
antenna diodes and spares, so that every port meets a buffer within reach.
The channels between the partitions are 22.46 um, which is 20 um rounded up to
whole rows (at most 40 um). The top logic fills the strip east of the column.
The inertial SRAM ``u_inertial`` stands upright (R270, pins facing west) in the
north-east corner beside the navigation port. The beam state SRAM
``u_beam_state`` stands the same way against the east edge, below the east
port group.

=================== ===================================================== =========
Edge                Pins                                                  Layer
=================== ===================================================== =========
West                ``smpk_*``, each group beside partition k              Metal3
East, mid-height    ``beam_*``, ``steer_*``, ``clk``, ``rst_n`` within     Metal3
                    100 um of the middle
North, above strip  ``nav_*``, ``test_mode``, ``scan_en``, ``scan_in``,    Metal2
                    ``scan_out``
South, below strip  ``s_axi_*``, ``aclk``, ``aresetn``, ``tck``,           Metal2
                    ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
=================== ===================================================== =========

The height follows the column: four partitions of 741.1 um and three channels
give 3,031.8 um, or 803 rows. The strip width is set so that the top's own
cells with scan flops, grown by 8%, fill 35% of the strip's rows beside the
SRAMs and their halos. At 55% (run top-route-1) global routing failed with
28.6% of the die over capacity, nearly all on the vertical layers, because
the partitions' results run north and south to the combiner at mid-height and
the partitions left only TopMetal1 above them. Runs top-route-2 to
top-route-4 widened the strip step by step (``runs/top-route-1.rst``). Once
TopMetal1 over the column was free, strips at 45% and 55% were tried again
(top-route-7 and top-route-8) and failed at global route with 10.3% and 23.6%
of the die over capacity, so the strip stays at 35%
(``runs/top-route-7.rst``).

===================================== ===================== =====================
Quantity                              Value                 Source
===================================== ===================== =====================
Top's cells with scan flops           629,680 um²           run top-route-14
Partition column                      4 x 741.1 um high,    partition views of
                                      1,457.0 um wide       part-route-5
Port buffer rows west of the column   36.0 um               one buffer, diode and
                                                            spare cluster wide
Channel east of the column            20.0 um
Strip width                           691.6 um              derived
Core                                  4,593 sites x 803     2,204.6 x 3,035.3 um
                                      rows
Die                                   2,212.6 x 3,043.3 um  4 um margin
Utilization of the top's rows, placed 32.8%                 run top-route-14
Placement density target              0.50, routability     run top-route-3
                                      driven
===================================== ===================== =====================

The core is widened by whole sites, where needed, until the last 10 um
TopMetal1 stripe ends at least 2 um inside the east edge. A stripe that
reached the edge put its via stack under the east pins in top-route-13, and
the router shorted eight port wires to it.

The top routes signals on Metal2 to TopMetal1. TopMetal2 carries power only.

Power grid
----------

The partition's grid has Metal1 rails under every row and TopMetal1 stripes
2.2 um wide, one per rail every 75.6 um, VDD and VSS half a pitch apart. The
stripes are the partition's supply pins. Over each SRAM, Metal5 straps 2 um
wide every 12 um cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and join the TopMetal1 stripes. Metal5 carries nothing else over the
SRAMs.

The top finds the partition's TopMetal1 stripes in its abstract and draws its
own TopMetal1 stripes 10 um wide on the same centre lines, over the whole
block. TopMetal2 straps 10 um wide every 75.6 um per rail cross them, and the
five taps per rail (three on the north edge, two on the south) join these
straps. In the strip, Metal1 rails join the TopMetal1 stripes, and over the
upright SRAMs TopMetal1 stripes every 12.4 um cross their Metal4 pins, which
run east and west in that orientation. The rows west of the column have a
TopMetal1 pair of their own, 4 um wide, which the TopMetal2 straps cross.

Up to top-route-13 the top's stripes stood 5 um west of the partitions' centre
lines, because the grid's offset gives a stripe's centre and not its edge.
They still overlapped the partitions' pins by 1.1 um, so LVS and the IR check
of top-route-10 passed. From top-route-14 they lie on the centre lines.

Partition edges
~~~~~~~~~~~~~~~

The partition's signal pins stand on its east edge, 0.72 um deep. Its
abstract obstructs Metal1 to Metal5 with one rectangle per layer over the
whole outline except a band of 0.8 um along the edges, and keeps the
obstructions of the partition's own shapes, which include its wires in that
band. The top reaches the pins and routes nowhere else inside the partition.
The views script stops if a pin reaches deeper than the band. The partition's metal fill stays 2 um
inside its outline, which leaves at least 1.2 um between the fill and any top
wire in the band, against the kit's 0.42 um between fill and metal.

Up to part-route-5 the abstract followed the partition's own shapes on those
layers and the fill reached the edge. The top then routed in the gaps near
the partition's edges, up to 2.2 um inside its outline, and the merged GDS of
top-signoff-2 broke M2Fil.c to M5Fil.c and M5.e in 103 places there. A fill
keep-out of 1 um alone (part-route-6) did not stop the top's wires, because
the abstract still followed the shapes, now the fill's edge too. The solid
rectangles alone (part-route-7) hid the partition's wires in the band, and a
top wire touched one of them (an LVS short in top-signoff-3), so the shapes
were kept from part-route-8 on.

Vertical supply path
~~~~~~~~~~~~~~~~~~~~

All taps are on the north and south edges, and TopMetal2 runs east and west,
so the partitions' current travels north and south over the column on
TopMetal1. That metal is drawn in the top's database, so the top's IR run
carries its drop. The column is 3,032 um tall and 1,457 um wide, which gives 19
stripes per rail. With a sheet resistance of 0.021 ohm per square, the column's
resistance from end to end is 0.021 x 3,032 / (19 x w), where w is the stripe
width. Fed from both ends and loaded evenly, a line drops I x R / 8 at its
middle.

=================== ====================== ============ ==================
Stripe width        Column resistance      Drop at      Share of 1.2 V
                                           88 mA
=================== ====================== ============ ==================
2.2 um (pins only)  1.52 ohm               16.8 mV      1.40%
10 um (top's)       0.34 ohm               3.7 mV       0.31%
=================== ====================== ============ ==================

The 88 mA is the plan's first estimate of the four partitions at 1.25 times
peak power, so both drops are estimates until the power run.

IR budget
~~~~~~~~~

The static IR limit of 2% per rail at 1.25 times peak power is shared between
the levels, because their drops add.

=========== ===================== ===================== ===============================
Level       At 1.25 x peak        At 1 x peak (limits)  What it covers
=========== ===================== ===================== ===============================
Top         1.375%                1.1%                  taps, TopMetal2 straps, the
                                                        vertical path (0.31%), strip
Partition   0.625%                0.5%                  from its TopMetal1 pins to its
                                                        cells
=========== ===================== ===================== ===============================

Each level's limit holds at 1 x peak, the power that the sign-off command
reads in the bench's peak window. A static drop scales with the current, so at
1.25 x peak the shares become 0.625% and 1.375%, and where the drops add at a
partition's cells they reach 1.25 x (0.5% + 1.1%) = 2%. The release runs read
0.12% at the partition (part-release-2) and 0.82% at the top (top-release-1),
which add to 1.25 x 0.94% = 1.18% at 1.25 x peak. A flat IR run fed from the
ten taps checks the sum directly (``make check-flat-ir``, described with the
project's checks).

Peak power window
~~~~~~~~~~~~~~~~~

The specification's peak is a tracking dwell in which all 16 subarrays
correlate, overlapped with a Kalman update and an AXI reload of the phase
table. The bench's workload run (``+test=workload``) holds one such overlap.
Dwell 3 correlates while the update of dwell 2 runs, and the bench rewrites
cell 37 under the table hold. The bench prints the overlap as the figures
``peak_start_ns`` and ``peak_end_ns``, from the later of the reload's start
and the end of dwell 2 to the earlier of the reload's end and the update's
end. In this run that is from the start of the reload to the end of the
update. In the tables below, cycle n is the ``clk``
rising edge at about n x 7.518 ns from the start of the run.

The sign-off command and the flat IR check count power over the same window.
``[power]`` in ``signoff/mbt_part.toml`` and ``signoff/mbt_top.toml`` sets
``from_ns`` and ``to_ns`` to the bench's ``peak_start_ns`` and
``peak_end_ns``, and ``checks/flat_ir/peak_activity.sh`` dumps that span from
the final netlists of both levels. In the release runs the window ran from
130,217 ns to 131,742 ns (cycles 17,321 to 17,523, 203 cycles). The command
read 29.64 mW for the partition (part-release-2) and 156.4 mW for the block,
118.5 mW of it in the four partitions (top-release-1).

``make peak-window`` runs the workload on the RTL, takes the window from its
figures, and probes that window in a second run with
``checks/flat_ir/window_probe.sv`` bound into the bench. It fails unless the
window holds whole periods with all 16 subarrays, cycles with the Kalman
filter busy, and accepted AXI writes. Run peak-window-2 gave:

=================================== ========================================== ==================================
Activity                            In the window (cycles 17,321 to 17,523)    Signal
=================================== ========================================== ==================================
correlation of dwell 3, all 16      199 of 203 cycles, from cycle 17,325 on,   ``product_accumulate`` of all four
subarrays                           49 whole periods                           partitions
update of dwell 2, monopulse ratios cycles 17,257 to 17,372, so 52 cycles of   ``u_monopulse.state``
                                    the window
update of dwell 2, Kalman filter    cycles 17,375 to 17,521 (147 cycles)       ``u_kalman.busy``
reload of cell 37                   13 AXI writes accepted, 6 of the cell's 16 ``s_axi_awvalid``,
                                    table words written (4 in ``u_part0``, 2   ``s_axi_awready``, the table's
                                    in ``u_part1``)                            ``men`` and ``wen``
=================================== ========================================== ==================================

The window does contain all three activities. All three run together from
cycle 17,375 to 17,521, while the first 54 cycles of the window (17,321 to
17,374) hold the monopulse ratios of the same update and the start of the
correlation. The reload goes on after the window, which ends with the update,
to its last table write at 134,005 ns (cycle 17,824). The probe reads the RTL, and the
final netlists gave the same window in ir-map-2, since they are simulated
without delays. ``make peak-window-bad`` probes 20,000 ns to 21,525 ns,
during the table loading before tracking, and fails as it must for lack of
correlation and of the Kalman filter.

SRAM power in the window
~~~~~~~~~~~~~~~~~~~~~~~~

Neither check takes an SRAM figure from a datasheet or from
``power.macro_mw``. Both cost each SRAM by the kit's typical-corner Liberty,
that is, the internal energy of each pin under its ``when`` state plus
leakage, with the activity of their own span.

=================== ================================================ ==========================================
Check               Partition SRAMs                                  Top SRAMs
=================== ================================================ ==========================================
sign-off command    inside each partition's 26.13 mW, which the top  0.224 uW (beam state) and 0.219 uW
                    takes from the partition's own run, because      (inertial), 0.149 uW of each leakage
                    ``[power]`` sets no ``macro_mw``                 (top-signoff-5)
``check-flat-ir``   13.0 uW for both SRAMs of ``u_part0``, 0.40 uW   2.05 uW for both (ir-map-2)
                    of it leakage, and every copy takes the power of
                    ``u_part0`` (ir-map-2)
=================== ================================================ ==========================================

The top's run keeps no figure for each SRAM inside the partition. In the
window the SRAMs are nearly idle (peak-window-2):

=========================== ====== ====== ============
SRAM                        Reads  Writes BIST access
=========================== ====== ====== ============
``u_part0.u_table``         0      4      0
``u_part1.u_table``         0      2      0
``u_part2.u_table``,        0      0      0
``u_part3.u_table``
every ``u_history_sram``    0      0      0
``u_records.u_beam_state``  0      1      0
``u_records.u_inertial``    0      1      0
=========================== ====== ====== ============

All SRAM figures are estimates. The Liberty has typical-corner tables only,
and gives an idle clock edge (``A_MEN`` low) no energy. The timer also weighs
each ``when`` state by the duties of ``A_MEN``, ``A_WEN`` and ``A_REN`` as if
they were independent, so a write counts at about the product of their
duties. Counted per access with the Liberty's own clock energy (63.4 pJ for a
write of the 256x64 macro, 48.4 pJ of the 256x48), the window's writes come
to 0.17 mW in ``u_part0`` and 0.7 mW in the block with every copy at
``u_part0``'s four writes. That is under 0.5% of the block's 156 mW, so the
IR figures below would move by less than 0.1 mV.

Static IR maps
~~~~~~~~~~~~~~

``make ir-maps`` runs the flat IR check on the layouts that sign-off judges,
the partition's ``final`` and the top's ``6_eco``, into ``build/ir_maps``. It
then draws both rails of each level at 1.25 times the peak window's power
with ``checks/flat_ir/ir_map.py`` and KLayout's Python module. Each tile
(8 um in the partition, 12 um in the block) shows the worst drop of the cell
supply pins inside it, and white tiles hold no standard cell. In the block,
each partition copy shows the top's drop at the copy's node plus the
partition's own map, which is how the flat check adds the two levels. The
script fails on a missing output or an unparsed line of the run, and when
its worst drop differs from the check's own sum. ``make ir-maps-bad`` shows
it failing on a missing voltage file, a garbled voltage line and a changed
sum (run ir-map-3), for example::

    ir_map: garbled copy fails as it must: ir_map: FAIL unparsed line 2000 in
      build/ir_maps/bad/garbled/mbt_part_VDD.csv: FILL_106_535,VDD,Metal1,262.0910,411.4230,n/a

.. figure:: ir_map_mbt_part.png
   :width: 700

   Static drop of the partition at 1.25 times the peak, run ir-map-2. The
   magenta ticks mark its TopMetal1 supply pins.

.. figure:: ir_map_mbt_top.png
   :width: 600

   Static drop of the block at 1.25 times the peak, run ir-map-2. The magenta
   squares are the five TopMetal2 taps of each rail.

=========== ===== ========== ======== ================================================================
Level       Rail  Worst drop Supply   Fed from
=========== ===== ========== ======== ================================================================
Partition   VDD   1.89 mV    0.16%    19 TopMetal1 pins, 2.2 um wide every 75.6 um, x = 54.62 um to
                                      1,417.62 um
Partition   VSS   1.37 mV    0.11%    19 TopMetal1 pins, 2.2 um wide every 75.6 um, x = 16.82 um to
                                      1,379.82 um
Block       VDD   13.01 mV   1.08%    five TopMetal2 taps (table below)
Block       VSS   13.42 mV   1.12%    five TopMetal2 taps (table below)
=========== ===== ========== ======== ================================================================

The figures are from run ir-map-2 at 1.25 times the power of the peak
window, 30.5 mW in each partition and 156 mW in the block, against the limit
of 24 mV (2%). They equal the flat check's own figures. The worst node of
the block lies in ``u_part1`` on VSS (12.05 mV at its node plus the
partition's own 1.37 mV) and in ``u_part2`` on VDD (11.12 mV plus 1.89 mV).

===== ====== ========== ========== ==========
Rail  Edge   Layer      x (um)     y (um)
===== ====== ========== ========== ==========
VDD   north  TopMetal2  371.83     3,007.36
VDD   north  TopMetal2  1,106.64   3,007.36
VDD   north  TopMetal2  1,841.45   3,007.36
VDD   south  TopMetal2  555.48     58.96
VDD   south  TopMetal2  1,657.80   58.96
VSS   north  TopMetal2  371.83     2,969.56
VSS   north  TopMetal2  1,106.64   2,969.56
VSS   north  TopMetal2  1,841.45   2,969.56
VSS   south  TopMetal2  555.48     21.16
VSS   south  TopMetal2  1,657.80   21.16
===== ====== ========== ========== ==========

These taps are the ones in ``build/mbt_top/taps.txt`` of the judged layout
and in the top's sign-off configuration. Every figure is an estimate: the
power is the typical corner's from zero-delay activity without glitches, the
SRAMs are costed as above, and every copy draws ``u_part0``'s power. The
solver also attaches each copy to the top's grid at one node, so the map
inside a copy does not show the gradient along the column's TopMetal1
stripes.

Clock plan
----------

``clk`` enters at mid-height on the east edge, and the root of its tree stands
at mid-height beside the partition column, next to the combiner. The
partitions' ``clk`` pins are on their east edges, and the top's tree balances
each partition's own insertion delay, which its timing view carries.

``aclk`` enters on the south edge with the AXI pins. The AXI slave and the
``mbt_regs`` registers that face it stand side by side on short branches of
both trees. The two trees share no node, so the timer gives back no
pessimism between them. Their inter-clock uncertainty therefore adds the
100 ps pin skew that the integration holds and 100 ps for 5% variation on two
trees of about 1 ns each: 0.6 ns for setup and 0.25 ns for hold, both ways.
Paths between ``clk`` and ``aclk`` are timed as single ``clk`` cycles.

``tck`` enters on the south edge and is asynchronous. Every crossing between
it and ``clk`` passes a synchronizer and is bounded by one ``clk`` period
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).

SRAM clock offset
~~~~~~~~~~~~~~~~~

Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are clocked 0.9 ns (slow corner)
ahead of its interface registers. The SRAM's negative setup absorbs the
offset, the input hold of about 1.0 ns at the slow corner is met, and the read
path, whose clock-to-output is 5.2 ns, gains the same 0.9 ns. Until the tree
is built, the constraints of both levels give the SRAM clock pins a latency of
-0.9 ns, so placement and repair see the offset. After the tree, the tree
itself carries it (see Clock trees), and hold into the SRAMs is repaired and
checked at the fast corner.

Run top-place-2 shows why the offset is needed before the tree: without it the
inertial SRAM's read data reached the BIST comparator's failing-address
register 0.69 ns late.

Scan
----

After the floorplan, every register of the ``clk`` and ``aclk`` domains is
swapped for its scan twin (``sg13g2_dfrbpq_1`` for ``sg13g2_sdfrbpq_1``, and
so on) with its name, connections and place kept. The TAP (``tck``) registers
are not scanned. After the first global placement the flow stitches the
chains by location. A domain's registers are cut into chains of equal length
by height, and each chain snakes east and west along 20 um bands. No chain
ends on a synchronizer's first stage. Each scan output is driven through a
gate with ``test_mode``, so it stays low in functional use.

========= ========= ======================================= ==================
Level     Clock     Chains                                  Flops (placed)
========= ========= ======================================= ==================
Partition ``clk``   ``scan_in[0..3]`` to ``scan_out[0..3]`` 4 x 900
Top       ``clk``   ``scan_in[16..18]`` to ``scan_out``     3 x 1,989
Top       ``aclk``  ``scan_in[19]`` to ``scan_out[19]``     96
========= ========= ======================================= ==================

Chains 0 to 15 of the top are the partitions' (chain 4k + j is chain j of
``u_partk``) and are joined in the top's RTL. Scan enable reaches every scan
flop through a buffer tree that repair builds.

Partition port budgets
----------------------

The partition's port budgets come from the top's timing. A path across the
partition's boundary has one ``clk`` period less the setup uncertainty, 7.318
ns. The budget of a port is the part of that time spent outside the partition,
counted from the mean clock arrival at the registers. ``signoff/mbt_part_ports.toml``
holds these budgets for sign-off, and the partition's constraints set them.

==================================== ===== ========= ========= ======================================
Ports                                Dir   Outside   Inside    Outside the partition
==================================== ===== ========= ========= ======================================
``smp_*``                            in    3.9 ns    3.4 ns    the top's input delay of 3.4 ns, then
                                                               one buffer and the short wire from the
                                                               top's west pins
``rst_n``                            in    3.0 ns    4.3 ns    the core reset synchronizer and the
                                                               buffered net along the column
``dwell_*``, ``cfg_*``,              in    3.0 ns    4.3 ns    clock-to-output of the top's register
``bist_req``, ``bist_start``                                   beside the partition, and up to 750 um
                                                               of wire along the partition's edge
``psum_*``, ``corr_*``,              out   3.0 ns    4.3 ns    the same wire into the top's register
``dwell_fetched``, ``cfg_*``,                                  beside the partition, and its setup
``bist_*``
``scan_*``, ``test_mode``            both  3.0 ns    4.3 ns    as the east ports; shift runs at 40 ns
==================================== ===== ========= ========= ======================================

In run top-place-6 every top path through a partition pin meets: the reset
into the partitions keeps 0.52 ns and the partitions' outputs into the slices
beside them 3.40 ns. These rest on the placed partition's views, so they are
estimates.

Every input is driven by ``sg13g2_buf_4`` and every output loaded with 10 fF.
The timing views that the top reads are written without the driving cell, and
with the test pins free so that they keep the scan arcs.

Targets held after placement
----------------------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each placed
level. It fails on any of these:

- the routing layers of the settings or the database above the
  specification's top layer, a signal pin above it, or a supply pin on another
  layer than the specification's supply layer;
- a macro in another orientation, or a standard cell within 10 um of a macro;
- a port on another edge than the tables above give;
- at the partition, an SRAM away from its corner, or on a routed layout a
  utilization outside 50% to 54% (on a placed one the figure is printed, and
  ``make check-utilization CHECK_STAGE=final`` holds the routed one);
- at the top, a partition not behind the 36 um of port buffer rows at the
  west edge, a channel over 40 um, ``u_part0``
  not at the north, sample pins away from their partition, or an SRAM away
  from its place on the east edge;
- a broken chain, a chain with a register of another clock or ending on a
  synchronizer's first stage, a register of a scanned domain in no chain, or a
  scan flop in no chain.

Placed timing
-------------

Placed timing is judged at the slow corner with scan flops, clock gates, 5%
derates and the clock uncertainty. The target is a worst setup slack of
-0.38 ns at most (5% of the period). Hold before the tree is only indicative.

=========== =============== ========== ========= ==========
Level       Run             WNS        TNS       Hold
=========== =============== ========== ========= ==========
Partition   part-route-4    +1.142 ns  0         +0.083 ns
Top         top-route-9     +0.363 ns  0         +0.210 ns
=========== =============== ========== ========= ==========

Stages after placement
----------------------

Both levels run the same stage scripts in ``flow/``, with the level's
settings in ``flow/<level>/closing.tcl``. Every stage after the tree reads
both corners, slow and fast, and its constraints again with the tree built,
so that the port budgets count from the real mean clock arrival.

============== ====================== ===========================================
Stage          Script                 Work
============== ====================== ===========================================
2_2_spares     ``flow/spares.tcl``    spare clusters, legalization
3_1_cts        ``flow/cts.tcl``       clock trees, clock balance, SRAM clock lead
3_2_repair     ``flow/repair.tcl``    port buffers, slew, setup, hold
4_1_grt        ``flow/global_route    antenna diodes at the partitions, global
               .tcl``                 route, repair, antenna repair, decap
5_1_route      ``flow/route.tcl``     detailed route
5_2_eco        ``flow/eco.tcl``       timing ECO on extracted routes
final          ``flow/final.tcl``     metal fill, extraction, final files, taps
final.gds      ``flow/gds.py``        merged GDS
6_eco          ``flow/signoff_eco     top only: port buffers, load and timing
               .tcl``                 repair on the sign-off parasitics, fill
6_eco.gds      ``flow/gds.py``        merged GDS of the ECO
views          ``flow/<level>/views   Liberty of three corners, LEF
               .tcl``
============== ====================== ===========================================

Spare cells
~~~~~~~~~~~

After placement, each level lays a grid of at most 100 um over its core and
puts one cluster in every grid square that holds cells of the level. A
cluster holds one ``sg13g2_nand2_1``, one ``sg13g2_nor2_1``, one scan flop
``sg13g2_sdfrbpq_1`` and one ``sg13g2_tielo`` that ties all their inputs low.
A square's centre that falls on a macro or its halo moves to the nearest row.
The flop's clock is ``clk``, so that it joins the tree and stays timed. The
gates and the tie cell are dont_touch, the flop is not. Every spare's name
starts with ``spare_``. The stage fails if a cell lies more than 150 um
(Manhattan) from the nearest spare of any kind.

=========== ========= ========== ============= =============== ================
Level       Grid      Clusters   Spare cells   Share of cells  Farthest cell
=========== ========= ========== ============= =============== ================
Partition   96.6 x    99         297           1.3%            96.3 um
            91.2 um
Top         98.1 x    202        606           1.7%            99.8 um
            97.9 um
=========== ========= ========== ============= =============== ================

The share counts the spare gates and flops over the level's instances after
placement (23,233 and 35,707, runs part-route-4 and top-route-9). It is above
1% because each grid square needs every kind.

Clock trees
~~~~~~~~~~~

The trees are built with at most 8 sinks in a cluster, which the fanout limit
of 8 requires, and with a skew limit of 0.15 ns, so that the builder does not
spend skew on timing and the registers on port paths stay near the mean
arrival. The SRAM clock pins are taken off the net before the tree is built,
because the builder ignores latency on pins. Afterwards each SRAM gets a
buffer beside its clock pins, and the stage tries every node of the tree
within 400 um, keeping the one whose arrival comes nearest the aim. Where
even the root is too late, a buffer goes between the root and the register
tree, and the SRAM branches stay ahead of it. The routed partition read the
lead 0.2 ns shorter than the estimated wires of the tree stage
(part-route-1), so the stage aims at 1.1 ns.

At the top, ``aclk`` is delayed at its root by delay cells until its
registers are clocked within 0.1 ns of the ``clk`` registers, so the AXI
slave and the ``mbt_regs`` registers that face it are clocked together.
``tck`` gets a root buffer if the builder leaves it bare.

=========== =================== =========== ========== ============ ==============
Level       SRAM                Lead, slow  Lead, fast Run          Wires
=========== =================== =========== ========== ============ ==============
Partition   ``u_table``         1.145 ns    0.450 ns   part-route-4 extracted, fill
Partition   ``u_history_sram``  1.137 ns    0.446 ns   part-route-4 extracted, fill
Top         ``u_inertial``      1.380 ns    0.559 ns   top-route-10 extracted, fill
Top         ``u_beam_state``    1.042 ns    0.445 ns   top-route-10 extracted, fill
=========== =================== =========== ========== ============ ==============

The lead is the mean clock arrival at the registers facing each SRAM less the
arrival at its clock pins. The tree stage aims 0.2 ns beyond the plan's
0.9 ns because the final stages up to part-route-3 read the lead that much
short, but those stages timed without wires. On extracted wires
(part-route-4 and top-route-10) the leads come out near the stage's aim
instead, about 0.25 ns above the plan's figure. Hold into the SRAMs and
their read paths are met all the same. At the top, the inertial SRAM hangs
on the root and leads by more than the aim.

============ ============================ ============ ===================
Level        Clock                        Latency      Skew (builder)
============ ============================ ============ ===================
Partition    ``clk``                      1.25-1.33 ns 0.08 ns
Top          ``clk`` (partition pins      0.67-2.12 ns the partitions'
             early by their own tree)                  insertion, as meant
Top          ``aclk``                     0.33 ns      0.003 ns
Top          ``tck``                      0.68 ns      0.006 ns
============ ============================ ============ ===================

These are the builder's figures at the slow corner before the balance
buffers of ``aclk``. After them the ``clk`` registers at the top are clocked
0.11 ns before the ``aclk`` registers (top-route-5).

Timing repair and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree, every port gets a buffer, except the top's inputs that only
feed partition pins: those stand beside the partition with no rows between,
and the partition buffers each input behind its pin. Repair then fixes slew
and load, setup, and hold with a margin of 0.1 ns at both corners.

Global routing keeps 65% of Metal2 and 50% of Metal3 for the partition's pin
access (15% above). At the top the adjustments are lighter (20%, 20%, 5%),
because its vertical layers bind. The router stops on any real overflow. At
the top, an ``sg13g2_antennanp`` diode stands beside each partition input and
beside each gate that a partition output drives, because the partition's
abstract carries no antenna values. Antenna repair then runs on the global
routes with a 10% margin.

The ECO stage extracts the detailed routes and reads them back. If setup
misses or hold is short of 0.1 ns, it takes out the decap and fill cells,
repairs setup 50 ps beyond zero, then hold, routes the touched nets again,
puts the cells back and extracts once more. A second pass follows if the new
routes still miss. The margin covers the hold buffers that follow the setup
repair and the metal fill. Up to part-route-3 and top-route-6 the ECO and
final stages wrote the extracted wires without reading them back, so their
figures there hold no wire delay.

Correlation with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow extracts its routed layouts with the kit's OpenRCX rules and times
both corners on that one nominal extraction. The sign-off command extracts
the same layout with the same rules, sets each via to the technology LEF's
resistance and scales the wires' capacitance for each corner, 12% up at the
slow corner and 12% down at the fast one (the ``*C_UNIT`` of its SPEF). Its
extraction engine also places and couples the capacitance differently from
the router's, and its nominal net totals came out about 6% below the flow's
on top-route-17.

Until commit c293b02 the flow also ran with a tenth of the kit's via
resistance, 2 ohm for Via1 to Via4 against 20, because the platform's RC
script sets every via with a unit that the database then kept. The flow now
restores each cut layer's resistance from the technology LEF after that
script.

``make correlation`` times one top layout twice with the same constraints,
once on the flow's extraction and once on the sign-off command's, and prints
the worst slack of each corner. The gap is the flow's figure minus the
command's, so a positive gap means that the flow is optimistic.

============= ========== ============== ============== ============== ==============
Layout        Run        Slow setup     Slow hold      Fast setup     Fast hold
============= ========== ============== ============== ============== ==============
top-route-17  corr-17    +0.150 ns      +0.003 ns      -0.076 ns      +0.017 ns
top-route-19  corr-19    +0.015 ns      +0.019 ns      -0.077 ns      +0.014 ns
============= ========== ============== ============== ============== ==============

Both rows use the kit's via resistance in the flow. With the platform's
values, top-route-17 read +0.124 ns on the flow's side against -0.044 ns at
sign-off, a gap of 0.17 ns. The gap at the slow corner follows the worst
path. On top-route-17 that path ran from the register file to the
``ack_rdata`` outputs over long wires, and on top-route-19 it is a shorter
one. The fast corner's setup is read pessimistic by the flow, since sign-off
takes 12% off the capacitance there.

The routed repair of the top (``routed_setup_margin`` in
``flow/mbt_top/closing.tcl``) is set from the largest gap seen, 0.15 ns, plus
the 0.07 ns that metal fill took from the routed figure of top-route-17 and
the shortfall of a repair on estimated routes. At 0.35 ns the routed top of
top-route-19 met setup at sign-off before the ECO stage, +0.305 ns in every
mode and corner, and the ECO then had only ports and one pin's capacitance to
mend. Hold keeps the 0.1 ns margin of placement, which covers the fast
corner's gap of 0.014 to 0.017 ns.

Sign-off ECO of the top
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of top-route-10 extracts the wires with the kit's own rules,
and there the top missed setup by 0.223 ns at the slow corner on 39
endpoints, where the flow's extraction read +0.004 ns. It also found 6 pins
over the capacitance limit and 135 ports that meet logic without a buffer.
``make eco`` closes these on the routed top without a new route of the whole
die. It runs ``flow/signoff_eco.tcl`` with the settings of
``flow/mbt_top/signoff_eco.tcl`` and writes ``6_eco.odb``, ``.def``, ``.v``,
``.spef`` and a merged ``6_eco.gds`` beside the final files.

The stage reads the routed layout of 5_2_eco, which has the netlist of the
final layout but no metal fill, and times it on the sign-off parasitics of
the slow and fast corners (``ECO_PARASITICS``, by default the top's folder of
the last sign-off run). It then:

1. takes out the decap and fill cells and opens an incremental global route,
2. buffers each switching port that meets logic, with the buffer in the row
   nearest the port,
3. buffers the synchronous core reset ``u_core_reset.stage3`` beside its flop,
4. repairs capacitance 25% inside the limit, setup 0.1 ns beyond zero and
   hold to 0.1 ns where it misses,
5. legalizes the new and changed cells with the others locked,
6. removes the wires of every net whose cells were added, resized, moved or
   reconnected, routes them again and puts the decap and fill cells back,
7. fills the metals again, extracts with the flow's rules and reports.

The stage fails if the router leaves a marker. Clock ports keep their tree
roots. Ports with no row within 100 um stay bare and are listed in the log.

In the floorplans up to top-route-10 these were the sample inputs on the
west edge, 1,470 um from the nearest rows, and run top-eco-1 buffered them
there at a cost of 0.51 ns of setup. The port buffer rows behind the west
edge (top floorplan above) gave every port a row within reach: in closing-1
no port stayed bare.

Results of the sign-off command (slack, electrical, clocks, routing and
antenna) on the ECO layouts, setup at the slow corner in the functional mode:

============ ========== ========== ========= ============ ============
Run          Setup      TNS        Misses    Capacitance  Bare ports
============ ========== ========== ========= ============ ============
top-route-10 -0.223 ns  -2.949 ns  39        6 pins       135
top-eco-2    -0.106 ns  -0.712 ns  23        1 pin        not read
top-eco-3    -0.075 ns  -0.812 ns  24        1 pin        124 by flow
============ ========== ========== ========= ============ ============

The ECO mends the register read path into ``ack_rdata`` and the path from
``u_core_reset.stage3``. The partitions' reset pins and the monopulse
accumulator still miss, and each pass moves the capacitance miss to another
long net, because the repair sees only estimated routes (``runs/top-eco.rst``).
``make signoff`` judges the ECO layout, with ``-D layout=6_eco``, which
makes the top's configuration read ``6_eco.def`` and ``6_eco.gds``.

In closing-1 (commit 851cab4), on the routed top whose flow figures were
setup +0.321 ns and hold +0.116 ns, the stage buffered 25 ports and the reset
synchronizer stage, rerouted 88 nets with no router marker and left setup
+0.322 ns and hold +0.116 ns on the flow's extraction. The sign-off command's
figures on that layout are those of top-signoff-6 (``runs/closing-1.rst``).

Decap, fill and GDS
~~~~~~~~~~~~~~~~~~~

Before detailed routing the free row sites are filled with
``sg13g2_decap_8`` and ``sg13g2_decap_4``, and the gaps of one to three sites
with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. Decap placed before routing
leaves rule M1.b clean. Decap took 92.9% of the free sites at the partition
(part-route-4) and 95.7% at the top (top-route-10).

Metal fill is drawn in the database, so that sign-off extracts it. The
partition fills Metal1 to Metal5, so that no fill of its own meets the top's
wide TopMetal1 stripes, and the top fills every metal around and over the
partitions where the layer is free. ``flow/fill_rules.py`` writes each
level's rules file from the kit's. On Metal1 to Metal5 it replaces the kit's
single 5 x 2 um shape, 1.2 um apart, with shapes from 5 x 2 um down to
1 x 1 um, 0.45 um from each other and from wires, within the kit's limits of
1 to 5 um and 0.42 um. With the kit's shapes the partition's Metal2 reached
only 19.9% against the kit's global minimum of 35% (``runs/part-route-4.rst``).
TopMetal1 and TopMetal2 keep the kit's 10 x 5 um shapes.

These are the global densities on the merged GDS, drawn metal and fill
over the die:

=========== ========== ========== ========== ========== ========== ========== ==========
Level       Metal1     Metal2     Metal3     Metal4     Metal5     TopMetal1  TopMetal2
=========== ========== ========== ========== ========== ========== ========== ==========
Partition   41.7%      37.2%      36.8%      43.2%      44.5%      5.7%       0%
Top (est.)  43.1%      38.4%      37.2%      44.2%      43.3%      45.4%      46.5%
Limits      35-60%     35-60%     35-60%     35-60%     35-60%     25-70%     25-70%
=========== ========== ========== ========== ========== ========== ========== ==========

The partition's figures are the kit's density deck on part-route-4. The
top's are from top-route-10 over the whole die, partitions included, but they
are estimates: a KLayout script summed the merged drawn and fill shapes of
each metal over the die, as the deck's global rules do, because the kit's
deck had not finished its window rules on the top when this page was written.
The deck's own figures, its 800 um window rules and the top's Activ density
are still to be read. TopMetal1 and TopMetal2 of the partition are the top's
to fill. The partition's Activ is at 39.3% (35% to 55%).

``flow/gds.py`` merges the GDS in KLayout: the DEF with the kit's layer map,
the standard cells and the SRAMs, and at the top the partition's
``final.gds``. It fails on a cell that is left without a layout.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of both levels from the filled layouts.

==================================== ==========================================
File (``build/<level>/``)            Contents
==================================== ==========================================
``final.gds``                        merged GDS with fill
``final.def``, ``final.odb``         routed, filled layout
``final.v``                          netlist
``final.spef``                       extracted wires with fill
``final.sdc``                        constraints as the final stage read them
``<level>.lef``                      abstract
``<level>_{slow,fast,typical}.lib``  timing models, one session each
==================================== ==========================================

The partition's views are written without the ports' driving cell and with
the test pins free, as before. Its abstract would merge the TopMetal1 supply
stripes into one obstruction over the whole partition, which shorted the
top's stripes and barred its signals from TopMetal1 in top-route-5. The
partition routes no signal on TopMetal1, so the views stage drops that
obstruction and keeps the stripes as pins.

Supply taps
~~~~~~~~~~~

Each rail of the top is fed from five taps on TopMetal2, three on its
northernmost strap and two on its southernmost, at a sixth, a half and five
sixths of the core's width in the north and a quarter and three quarters in
the south. The final stage writes them to ``build/mbt_top/taps.txt``. For the
frozen floorplan (taps.txt of closing-1) they are:

===== ====== ========== ========== ==========
Rail  Edge   Layer      x (um)     y (um)
===== ====== ========== ========== ==========
VDD   north  TopMetal2  371.67     3,007.36
VDD   north  TopMetal2  1,106.16   3,007.36
VDD   north  TopMetal2  1,840.65   3,007.36
VDD   south  TopMetal2  555.24     58.96
VDD   south  TopMetal2  1,657.08   58.96
VSS   north  TopMetal2  371.67     2,969.56
VSS   north  TopMetal2  1,106.16   2,969.56
VSS   north  TopMetal2  1,840.65   2,969.56
VSS   south  TopMetal2  555.24     21.16
VSS   south  TopMetal2  1,657.08   21.16
===== ====== ========== ========== ==========

The vertical supply path of the plan is drawn: the top's TopMetal1 stripes,
10 um wide, lie on the partitions' stripe centre lines over the whole column,
and the TopMetal2 straps cross them every 75.6 um per rail. The top's sign-off
configuration lists the same taps as its power sources.

Results
-------

Run closing-1 (commit 851cab4, ``make signoff`` from a clean clone) built
both levels; the figures below are the flow's own after metal fill, on
extracted wires read back, setup at the slow corner and hold over both
corners.

============ ============= ============= ========== ========== ========== =========
Level        Run           Stage         Setup      Hold       Router     Cell area
                                                               markers
============ ============= ============= ========== ========== ========== =========
Partition    closing-1     final         +0.901 ns  +0.135 ns  0          444,780
                                                                          um²
Top          closing-1     final         +0.321 ns  +0.116 ns  0          760,772
                                                                          um²
Top          closing-1     6_eco         +0.322 ns  +0.116 ns  0          761,164
                                                                          um²
============ ============= ============= ========== ========== ========== =========

Utilization is 52.5% at the partition by the flow (52.2% by the project's
check) and 37.2% of the top's rows. The sign-off command read setup +0.990 ns
and hold +0.138 ns at the partition (part-signoff-6), and the top's figures
of top-signoff-6 stand in ``runs/closing-1.rst`` and the tapeout checklist.

Compact top
-----------

The top is laid out on the compact plan: the same column of four partitions,
and a strip east of it whose width comes from the nets that cross it rather
than from its cells. The column sets the height, 3,043.3 um, so the die area
follows the strip's width. ``make top`` builds it into ``build/mbt_top``. The
plan's settings are in ``flow/compact/plan.tcl``, which the top's setup reads
last in every stage (the Makefile sets ``TOP_PLAN``), and its floorplan script
is ``flow/compact/floorplan.tcl``. Every later stage is the same as in the
sections above, which describe the plan of Release 1.0 that this one narrows.

Width from the wiring
~~~~~~~~~~~~~~~~~~~~~

The width comes from the nets that cross the strip at the three channels
between the partitions (``runs/compact-cuts.rst``, ``make compact-cuts``). In
the signed-off release the worst cut, at mid-height, has 1,726 nets against
3,203 free vertical tracks, 4.48 per um of strip east of the column:

======================= ====== ====== ====== ====== ====== ====== ====== ======
Cut (y um)              psum   corr   dwell  cfg    bist   scan   top    total
======================= ====== ====== ====== ====== ====== ====== ====== ======
part0 / part1 (2,291)   10     153    73     281    26     63     1,046  1,652
part1 / part2 (1,527)   42     336    50     228    42     38     990    1,726
part2 / part3 (763)     51     214    32     181    35     34     1,091  1,638
======================= ====== ====== ====== ====== ====== ====== ====== ======

The tracks are counted from the column's east edge to the die's, over the
20 um channel, the strip and the 4 um margin, 714.3 um in the release. Each
crossing net takes one track. Global route passed in the trials where the
worst cut's nets took at most 67% of the free tracks (h560e, at 67.1%) and
failed at 67.8% (h540e) and above. The width east of the column must then be
1,726 / (0.67 x 4.48) = 575 um, which is a strip of 551 um beyond the channel
and the margin, and the derivative takes 560 um. Its own placed layout has
1,756 nets across its worst cut, between ``u_part0`` and ``u_part1``, 67.1% of
its 2,616 free tracks, so the count leaves no margin beyond the trial that
routed (``runs/compact-cuts.rst``). The goal of 6,050,000 um2 allows a strip
of at most 466.5 um (a die of 1,987.5 um); there 67% of the tracks carry
1,472 nets, 254 fewer than the release's worst cut and 284 fewer than the
derivative's. The plans below were judged at 462 um, the width at which the
core, widened to the next TopMetal1 stripe, stays inside the goal. TopMetal1 over the column has 639 free
tracks at each cut but carries under ten wires, since the partitions' abstract
blocks Metal1 to Metal5 and only the 22 um channels reach it.

Plans
~~~~~

Four plans were judged at global route with a strip of 462 um, each ending in
the router's congestion error (``runs/compact-plans.rst``):

===== ================================================ ======== ========= =========
Trial Plan                                             Wire     Die over  Worst
===== ================================================ ======== ========= =========
p1    SRAMs at the strip's ends, soft blockages over   8.20 m   15.4%     491%
      the port rows and channels, density above the
      rows' use
p2    p1, every unit in a region by query              9.57 m   25.5%     1,096%
p3    p1, the results' delay lines beside their sum    8.40 m   19.4%     490%
p4    p1, the dwell control unit in a band at          8.94 m   22.7%     894%
      mid-height
===== ================================================ ======== ========= =========

p1 with mirrored northern partitions (p1m) gave 17.4%. The regions hold logic
away from its other loads and lengthen the wires, so the derivative has none.
p1's plan passed global route from a strip of 560 um on (h560e), with 43.3%
of the rows used, and Release 2.0 took that strip. The miss of the area goal
stands in ``signoff/pending``, and ``runs/compact-cuts.rst`` names the RTL changes
that would bring the demand within the goal's strip.

The current RTL no longer routes there. Its top, beside a partition whose pins
moved with its own netlist, overflowed at global route with strips of 560,
580 and 600 um (8.7% to 6.5% of the die over capacity, with gcell edges short
of tracks along the partitions' east edge), and routed globally at 660 um, with
4.0% of the die above capacity and no edge left short (``runs/mend-1.rst``). Its
worst cut carries 1,825 nets, 59% of the 3,090 free vertical tracks there, 8
points under the 67% at which the strip stopped routing before. The strip is
660 um.

Floorplan
~~~~~~~~~

.. figure:: compact_units_placed.png
   :width: 300

   The placed derivative, cells coloured by unit (``make compact-pictures``):
   slices light blue, dwell control red, Kalman filter green, register file
   yellow, monopulse purple, combiner white, records orange, steering blue,
   other units in their own colours, and cells that reach no unit grey.

.. figure:: release_units_placed.png
   :width: 300

   Release 1.0's placed top in the same colours, for comparison.

=================================== ======================= ==========================
Quantity                            Value                   Source
=================================== ======================= ==========================
Partition column, port rows,        as Release 1.0          1,455.5 um wide, 36 um of
channel                                                     rows, 20 um channel
Strip width                         660.0 um                derived above
Core                                4,537 sites x 803 rows  2,177.8 x 3,035.3 um
Die                                 2,185.8 x 3,043.3 um    4 um margin
Die area                            6,652,011 um2           1.2% under Release 1.0,
                                                            5.0% over Release 2.0
Rows used after repair              36.3%                   against 32.8% in Release 1.0
Placement density target            0.60                    above the rows' use
=================================== ======================= ==========================

- The partitions stand as in the release, all in R0, each with its sample pins
  beside it on the west edge.
- Both top SRAMs stand upright (R270, pins facing west) in the strip's
  corners, the inertial SRAM in the north-east corner and the beam state SRAM
  in the south-east corner, each east of its port group. An upright SRAM
  blocks Metal1 to Metal4 over 139 um of the strip with its halo, which costs
  least at the ends, where the fewest nets cross. With the beam state SRAM
  below the east ports as in the release, a 520 um strip had more overflow
  (11.6% against 9.8%).
- The placer sets the units' places. In the placed derivative the combiner's
  registers lie around mid-height (median y 1,641 um, a tenth of them below
  1,346 um and a tenth above 2,412 um, toward ``u_part0``), the dwell control
  unit south of mid-height (median 915 um) and the Kalman filter north of it,
  as in the release (``doc/compact_units_placed.png``).
- The north and south port groups stay west of the SRAMs; the east ports keep
  the middle 200 um of the east edge.
- Soft blockages keep global placement out of the port buffer rows west of the
  column and out of the channels, so that no strip cell lands where its nets
  would cross a partition.
- The power grid, taps and their shares are the release's, on the new edges.

Taps and supply
~~~~~~~~~~~~~~~

The grid is the release's: TopMetal1 stripes 10 um wide on the partitions'
centre lines every 75.6 um per rail, over the column and the strip, and
TopMetal2 straps every 75.6 um per rail. Each rail keeps five taps on
TopMetal2, three on its northernmost strap at a sixth, a half and five sixths
of the die's width and two on its southernmost at a quarter and three
quarters, which ``signoff/mbt_top.toml`` lists as its power sources (runs
mend-1 and mend-2):

===== ====== ========== =========== ==========
Rail  Edge   Layer      x (um)      y (um)
===== ====== ========== =========== ==========
VDD   north  TopMetal2  367.35      3,007.36
VDD   north  TopMetal2  1,093.20    3,007.36
VDD   north  TopMetal2  1,819.05    3,007.36
VDD   south  TopMetal2  548.76      58.96
VDD   south  TopMetal2  1,637.64    58.96
VSS   north  TopMetal2  367.35      2,969.56
VSS   north  TopMetal2  1,093.20    2,969.56
VSS   north  TopMetal2  1,819.05    2,969.56
VSS   south  TopMetal2  548.76      21.16
VSS   south  TopMetal2  1,637.64    21.16
===== ====== ========== =========== ==========

The edges are 25.9 um shorter than Release 1.0's, so the taps stand a little
closer together, and the column's current still runs north and south over the
same nineteen stripes per rail.

Ports, SRAM pins and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The east ports (``beam_*``, ``steer_*``, ``clk``, ``rst_n``) keep the middle
  200 um of the east edge, about 690 um from the column instead of 715 um in
  Release 1.0. The legs from the partitions' result pins to the combiner take
  the same number of cycles as before (9 of at most 10).
- The north ports (``nav_*``, ``test_mode``, ``scan_*``, 92 pins) lie between
  the strip's west edge and the inertial SRAM's halo (pin centres from x
  1,516.6 to 2,043.7 um in mend-2), and the south ports (``s_axi_*``,
  ``aclk``, ``aresetn``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
  ``tdo_en``, 122 pins) over the same span west of the beam state SRAM's halo
  (x 1,516.6 to 1,748.0 um). The floorplan check holds every north and south
  pin there.
- Both SRAMs face west, their pins on Metal2 to Metal4 along their west side,
  with a 10 um halo and the strip's logic beyond it.
- Spare clusters (NAND2, NOR2 and a scan flop) stand on a grid of about 100 um
  over every tile with rows, and the project's spares check holds every cell
  within 150 um of a spare of each kind (106.3 um at the top in mend-2-checks).

Results
~~~~~~~

The flow's figures of mend-2 and the sign-off command's of top-signoff-9
(``runs/mend-2.rst``):

============ ============ ========== ========== ======== ==========================
Stage        Setup        Hold       Router     Rows     Source
============ ============ ========== ========== ======== ==========================
final        +0.173 ns    +0.112 ns  0          38.8%    mend-2, flow extraction
6_eco        +0.211 ns    +0.112 ns  0          38.8%    mend-2, sign-off extraction
sign-off     +0.127 ns    +0.111 ns  0          -        top-signoff-9
============ ============ ========== ========== ======== ==========================

The sign-off ECO stage moves the clock pins of the monopulse unit's four state
flops from their leaf buffers to a net two levels up the tree, because the
tree clocked them about 0.3 ns after the accumulator that their longest paths
end in, and setup repair alone could not make that up. The sign-off run read
the top's own IR drop at 0.800% of the supply at 1 x peak (limit 1.1%),
154.1 mW in the peak window, and a clean DRC with density over the merged
block, antenna and LVS.

Open problems
-------------

- Release 1.0's plan holds its strip at 35% of its rows (691.6 um), since
  strips at 45% and 55% did not route even with TopMetal1 free over the
  partitions; the compact plan sets its strip from the wiring instead.
- The SRAM clock leads are 0.15 to 0.5 ns above the plan's 0.9 ns on
  extracted wires, since the tree stage still adds the allowance that the
  unwired final figures suggested.
- The partition's abstract has no antenna values; the top protects its pins
  with diodes instead.
- The taps in the top's sign-off configuration are copied from the flow's
  tap list, and must be copied again if the die moves.
