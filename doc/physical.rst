Brooklime-MBT physical design
=============================

Brooklime-MBT is built in two levels. The partition ``mbt_part`` is placed and
routed once, and the top ``mbt_top`` places four copies of it (``u_part0`` to
``u_part3``) beside its own logic and two SRAMs. This page gives the floorplan
of both levels, the power grid, the clock plan, the scan chains and the port
budgets of the partition, with the sizes derived from the runs that made them.
The run names refer to the table in ``runs/runs.csv``. Figures of the top rest
on the partition's views from its routed and filled layout (part-route-3).

You build every stage with ``make``: ``make part`` and ``make top`` take each
level to its merged GDS, ``make views`` writes the hand-off views of both
levels, ``make check-floorplan`` holds both placed levels to the targets
below, and ``make pictures`` draws them. Each stage is a target of its own
(``build/<level>/<stage>.odb``) and is redone when the content of its inputs
changes.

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

   The placed top, run top-place-6, with the partitions' abstracts, on the
   462.9 um strip that run top-route-1 found too narrow.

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
cells with scan flops, grown by 8%, fill 35% of the strip's rows beside the
SRAMs and their halos. At 55% (run top-route-1) global routing failed with
28.6% of the die over capacity, nearly all on the vertical layers, because
the partitions' results run north and south to the combiner at mid-height and
the partitions leave only TopMetal1 above them. Runs top-route-2 to
top-route-4 widened the strip step by step (``runs/top-route-1.rst``).

===================================== ===================== =====================
Quantity                              Value                 Source
===================================== ===================== =====================
Top's cells with scan flops           625,311 um²           run top-route-5
Strip width                           701.1 um              derived
Core                                  4,487 sites x 787     2,153.8 x 2,974.9 um
                                      rows
Utilization of the strip, placed      34.3%                 run top-route-5
Placement density target              0.50, routability     run top-route-3
                                      driven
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
-0.38 ns at most (5% of the period). Hold before the tree is only indicative.

=========== =============== ========== ========= ==========
Level       Run             WNS        TNS       Hold
=========== =============== ========== ========= ==========
Partition   part-place-3    +1.085 ns  0         +0.085 ns
Top         top-route-5     +0.367 ns  0         +0.217 ns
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
Partition   94.9 x    104        312           1.3%            94.8 um
            89.3 um
Top         97.9 x    196        588           1.6%            101.9 um
            99.2 um
=========== ========= ========== ============= =============== ================

The share counts the spare gates and flops over the level's instances after
placement (23,230 and 35,978). It is above 1% because each grid square needs
every kind.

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
Partition   ``u_table``         0.812 ns    0.353 ns   part-route-3 extracted, fill
Partition   ``u_history_sram``  0.833 ns    0.361 ns   part-route-3 extracted, fill
Top         ``u_inertial``      1.310 ns    0.543 ns   top-route-5  global routes
Top         ``u_beam_state``    0.571 ns    0.242 ns   top-route-5  global routes
=========== =================== =========== ========== ============ ==============

The lead is the mean clock arrival at the registers facing each SRAM less the
arrival at its clock pins. At the top, no node within 400 um of the beam
state SRAM comes early enough, so its lead falls short, and the inertial
SRAM hangs on the root and leads by more than the aim.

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

The ECO stage reads the detailed routes with extracted wires. If setup misses
or hold is short of 0.1 ns, it takes out the decap and fill cells, repairs,
routes the touched nets again and puts the cells back.

Decap, fill and GDS
~~~~~~~~~~~~~~~~~~~

Before detailed routing the free row sites are filled with
``sg13g2_decap_8`` and ``sg13g2_decap_4``, and the gaps of one to three sites
with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. Decap placed before routing
leaves rule M1.b clean. Decap took 92.0% of the free sites at the partition
(part-route-3) and 95.8% at the top (top-route-5).

Metal fill is drawn in the database, so that sign-off extracts it. The
partition fills Metal1 to Metal5 by the kit's rules, so that no fill of its
own meets the top's wide TopMetal1 stripes, and the top fills every metal.
``flow/fill_rules.py`` writes each level's rules file from the kit's.

``flow/gds.py`` merges the GDS in KLayout: the DEF with the kit's layer map,
the standard cells and the SRAMs, and at the top the partition's
``final.gds``. It fails on a cell that is left without a layout.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of both levels from the filled layouts.

================================ ==========================================
File (``build/<level>/``)        Contents
================================ ==========================================
``final.gds``                    merged GDS with fill
``final.def``, ``final.odb``     routed, filled layout
``final.v``                      netlist
``final.spef``                   extracted wires with fill
``final.sdc``                    constraints as the final stage read them
``<level>.lef``                  abstract
``<level>_{slow,fast,typical}    timing models, one session each
.lib``
================================ ==========================================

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
floorplan of top-route-5 (core from x = 4.32 um, 2,153.76 um wide) they are:

===== ====== ========== ========== ==========
Rail  Edge   Layer      x (um)     y (um)
===== ====== ========== ========== ==========
VDD   north  TopMetal2  363.35     2,931.76
VDD   north  TopMetal2  1,081.20   2,931.76
VDD   north  TopMetal2  1,799.05   2,931.76
VDD   south  TopMetal2  542.76     58.96
VDD   south  TopMetal2  1,619.64   58.96
VSS   north  TopMetal2  363.35     2,969.56
VSS   north  TopMetal2  1,081.20   2,969.56
VSS   north  TopMetal2  1,799.05   2,969.56
VSS   south  TopMetal2  542.76     21.16
VSS   south  TopMetal2  1,619.64   21.16
===== ====== ========== ========== ==========

The vertical supply path of the plan is drawn: the top's TopMetal1 stripes,
10 um wide, lie on the partitions' stripe centre lines over the whole column,
and the TopMetal2 straps cross them every 75.6 um per rail.

Results
-------

============ ============ ============= ========== ========== ========== ========== =========
Level        Run          Stage reached WNS        Hold       Overflow   Router     Cell area
                                                                         markers
============ ============ ============= ========== ========== ========== ========== =========
Partition    part-route-3 merged GDS    +1.580 ns  +0.021 ns  none       0          440,128
                                                                                    um²
============ ============ ============= ========== ========== ========== ========== =========

The partition's figures are the flow's own, on extracted wires with fill. Its
sign-off timing run (part-timing-2, slack, electrical and clocks only) passed
with 0.927 ns of setup slack and 0.091 ns of hold slack. Utilization is 54.5%
with spares, against the band of 50% to 54%.

The top's run top-route-6, the first on the corrected abstract, reached
global route with a worst setup slack of -0.059 ns and hold of +0.098 ns
after repair, and 3.3% of the die over the adjusted capacity with free tracks
left on every edge. Its detailed route, ECO, fill, GDS and views were still
running when this page was written. Run top-route-5 routed on the old
abstract with 148 shorts and was stopped in the ECO.

Open problems
-------------

- The top's register read path in ``mbt_regs`` (``op_addr`` to
  ``ack_rdata``) missed by 1.38 ns at global route before repair, with wires
  over 1 mm between the scattered registers and the read multiplexer.
- The strip is 701.1 um wide at 35%, which the vertical wiring needed before
  the partitions' TopMetal1 was freed; a narrower strip has not been tried
  since.
- The beam state SRAM at the top leads its registers by 0.57 ns, not 0.9.
- The partition's utilization of 54.5% is half a point above its band.
- The partition's abstract has no antenna values; the top protects its pins
  with diodes instead.
- No IR run, DRC, LVS or antenna deck has been run on either GDS.
