Brooklime-MBT physical design
=============================

Brooklime-MBT is built in two levels. The partition ``mbt_part`` is placed and
routed once, and the top ``mbt_top`` places four copies of it (``u_part0`` to
``u_part3``) beside its own logic and two SRAMs. This page gives the floorplan
of both levels, the power grid, the clock plan, the scan chains and the port
budgets of the partition, with the sizes derived from the runs that made them.
The run names refer to the table in ``runs/runs.csv``. Figures of the top rest
on the partition's views from its placed database, with ideal clocks inside,
so they are estimates until the partition is routed.

You build every stage with ``make``: ``make part`` and ``make top`` take each
level through placement, ``make check-floorplan`` holds both placed levels to
the targets below, and ``make pictures`` draws them.

Partition floorplan
-------------------

.. figure:: mbt_part_placed.png
   :width: 600

   The placed partition, run part-place-3.

The phase table ``u_table`` lies against the north edge in R0 and the
correlation history ``u_history_sram`` against the south edge in MX, both flush
with the west edge, so both pin edges face the middle band. The sample pins
``smp_*`` are on the west edge and every other pin is on the east edge, on
Metal3. The datapath flows east through the middle band.

The outline is derived from the synthesized cell area with scan flops, so that
the routed partition reaches the utilization target of 52%. Utilization counts
every standard cell but fill and decap, over the rows left beside the SRAMs
and their halos.

===================================== ===================== =====================
Quantity                              Value                 Source
===================================== ===================== =====================
Standard cells with scan flops        391,323 um²           run part-place-3
Growth to the routed partition        8% (assumed)          placement, repair,
                                                            clock tree, spares
SRAMs with halos on two sides         2 x 794.5 x 128.8 um  10 um halo
Core area                             1,017,370 um²         derived
Aspect (height over width)            0.5
Core                                  2,967 sites x 189     1,424.2 x 714.4 um
                                      rows
Die                                   1,432.2 x 722.4 um    4 um margin
Utilization after placement           51.0%                 run part-place-3
===================================== ===================== =====================

The 8% growth is an assumption until the partition is routed. Placement and
its repairs added 5.3% (391,323 to 412,025 um²). The clock tree and the spares
(1% of instances) take most of the rest. If the routed utilization leaves the
band of 50% to 54%, change ``growth`` in ``flow/mbt_part/setup.tcl``.

Signals route on Metal2 to Metal5; Metal1 carries only the cells' pins and the
rails.

Top floorplan
-------------

.. figure:: mbt_top_placed.png
   :width: 400

   The placed top, run top-place-6, with the partitions' abstracts.

The four partitions stack in one column against the west edge, ``u_part0`` at
the north. The channels between them are 22.46 um, which is 20 um rounded up to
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

The height follows the column: four partitions of 726.0 um and three channels
give 2,971.3 um, or 787 rows. The strip width is set so that the top's own
cells with scan flops, grown by 8%, fill 55% of the strip's rows beside the
SRAMs and their halos.

===================================== ===================== =====================
Quantity                              Value                 Source
===================================== ===================== =====================
Top's cells with scan flops           621,748 um²           run top-place-6
Strip width                           462.9 um              derived
Core                                  3,991 sites x 787     1,915.7 x 2,974.9 um
                                      rows
Utilization of the strip, placed      53.0%                 run top-place-6
===================================== ===================== =====================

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
run east and west in that orientation.

Vertical supply path
~~~~~~~~~~~~~~~~~~~~

All taps are on the north and south edges, and TopMetal2 runs east and west,
so the partitions' current travels north and south over the column on
TopMetal1. That metal is drawn in the top's database, so the top's IR run
carries its drop. The column is 2,971 um tall and 1,432 um wide, which gives 19
stripes per rail. With a sheet resistance of 0.021 ohm per square, the column's
resistance from end to end is 0.021 x 2,971 / (19 x w), where w is the stripe
width. Fed from both ends and loaded evenly, a line drops I x R / 8 at its
middle.

=================== ====================== ============ ==================
Stripe width        Column resistance      Drop at      Share of 1.2 V
                                           88 mA
=================== ====================== ============ ==================
2.2 um (pins only)  1.49 ohm               16.4 mV      1.37%
10 um (top's)       0.33 ohm               3.6 mV       0.30%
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
                                                        vertical path (0.30%), strip
Partition   0.625%                0.5%                  from its TopMetal1 pins to its
                                                        cells
=========== ===================== ===================== ===============================

A flat IR run fed from the ten taps checks that the two drops add up within 2%.
Neither IR run has been made yet.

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
itself must carry it, and hold into the SRAMs is checked at the fast corner.
The clock tree stage has not been run yet.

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
- at the partition, a utilization outside 50% to 54%, or an SRAM away from its
  corner;
- at the top, a partition off the west edge, a channel over 40 um, ``u_part0``
  not at the north, sample pins away from their partition, or an SRAM away
  from its place on the east edge;
- a broken chain, a chain with a register of another clock or ending on a
  synchronizer's first stage, a register of a scanned domain in no chain, or a
  scan flop in no chain.

Placed timing
-------------

Placed timing is judged at the slow corner with scan flops, clock gates, 5%
derates and the clock uncertainty. The target is a worst setup slack of
-0.38 ns at most (5% of the period).

=========== =============== ========== ========= ==========
Level       Run             WNS        TNS       Hold
=========== =============== ========== ========= ==========
Partition   part-place-3    +1.085 ns  0         +0.085 ns
Top         top-place-6     +0.371 ns  0         +0.181 ns
=========== =============== ========== ========= ==========

Hold before the tree is only indicative. The top's figures are estimates,
since they rest on the placed partition's views.

Not yet run
-----------

Both levels have been taken through placement only. The clock tree, routing,
the partition's routed views, spares, decap, fill, both IR runs and the flat
IR run, and hold at the fast corner are still to come, so the SRAM clock
offset, the 8% growth of the partition and the vertical supply drop are not
yet measured.
