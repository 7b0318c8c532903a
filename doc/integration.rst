Integration notes
=================

Brooklime-MBT is delivered as a hardened block, ``mbt_top``, with its four
partitions and ten SRAMs inside. This page lists what you must provide around
it and how firmware brings it up. Ports and registers are specified in the
interface document.

Clocks and resets
-----------------

* Drive ``clk`` at 133 MHz (7.518 ns). Drive ``aclk`` from ``clk`` divided by
  2, so that its rising edge lies within 100 ps of every second rising edge of
  ``clk`` at the block's pins. The block times the paths between the two as
  single-cycle ``clk`` paths and budgets that skew in their uncertainty. The
  phase of the divider after reset is free.
* ``tck`` is asynchronous to both, up to 25 MHz.
* ``rst_n``, ``aresetn`` and ``trst_n`` may be asserted asynchronously and
  independently. Each is released inside the block through its own reset
  synchronizer, so release timing at the pin is free.

Port timing
-----------

The block meets these budgets, counted from the mean clock arrival at its
registers. A valid/ready pair keeps one budget for both directions.

=========================== ======== ========== =================
Group                       Clock    Input (ns) Output (ns)
=========================== ======== ========== =================
``smpk_*``                  clk      3.4
``beam_*``                  clk                 3.0
``steer_*``                 clk      3.8        3.8
``nav_*``                   clk      3.0        3.0
``s_axi_*``                 aclk     7.5        7.5
``tdi``, ``tms``, ``tdo*``  tck      16         16
=========================== ======== ========== =================

Power
-----

Each rail is fed at five TopMetal2 taps, three on the north edge and two on
the south edge. The static IR limit of 2% at 1.25 times peak power is shared
between the levels (top 1.375%, partition 0.625%). TopMetal2 above the block
carries power only.

Bring-up sequence
-----------------

1. Release the resets. The AXI slave raises its ready outputs a few cycles
   after both ``rst_n`` and ``aresetn`` are high.
2. Write the filter parameters (``DT``, ``Q_*``, ``R_*``, ``SLOPE_*``,
   ``P0_*``), ``DWELL_LEN``, ``SETTLE``, ``HIST_SHIFT``, ``SIGMA_FLOOR``,
   ``CELL_SHIFT`` and ``INIT_CELL``.
3. Load the phase tables of all four partitions, each word as its low half
   followed by its high half.
4. Set ``CTRL.TRACK``. The first dwell starts once ``INIT_CELL`` has been
   fetched by all four partitions.

To rewrite table entries while tracking, set ``CTRL.HOLD``, wait until
``STATUS.HOLD_ACTIVE`` reads 1, write the words, and clear ``CTRL.HOLD``.

Memory BIST
-----------

Load ``BIST_CTRL`` (instruction ``1000``) with 1 through the TAP, then poll
``BIST_STATUS`` (instruction ``1001``) until its done bit is set. BIST leaves
every SRAM word at 0 and clears ``CTRL.TRACK``, so repeat steps 3 and 4 of the
bring-up afterwards.

Scan
----

``test_mode`` and ``scan_en`` are 0 in functional use. In scan test,
``test_mode`` is 1, the clock gates are transparent and the three resets come
straight from their pins. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the
partitions' chains (four each), ``scan_in[18:16]`` the top's ``clk`` chains
and ``scan_in[19]`` its ``aclk`` chain. Shift at 25 MHz on ``clk`` and
``aclk``.

Hand-off views
--------------

``make views`` writes one folder for each level, ``build/views/mbt_part``
and ``build/views/mbt_top``, from the layouts that sign-off judged: the
partition's final layout and the top's sign-off ECO layout (``6_eco``). The
target reads the ECO layout as it stands and never reruns the ECO, so you run
``make eco`` or ``make signoff`` first. ``make signoff`` builds the views and
runs their checks beside the top's whole sign-off run. Each folder also holds
``SHA256SUMS`` of its files.

================================= ============================================ ==========================================
File                              Contents                                     Made from
================================= ============================================ ==========================================
``<level>.gds``                   merged GDS with the standard cells, SRAMs    a copy of the judged file:
                                  and fill, and at the top the four            ``mbt_part/final.gds``,
                                  partitions                                   ``mbt_top/6_eco.gds``
``<level>.lef``                   abstract                                     ``write_abstract_lef`` on the judged
                                                                               database
``<level>_slow.lib``,             timing model at one corner                   ``write_timing_model``, one session per
``_fast.lib``, ``_typical.lib``                                                corner with only that corner loaded
``<level>.v``                     routed netlist with the scan flops and       ``write_verilog`` of the judged database
                                  chains, without fill and decap
``<level>_<corner>.spef``         parasitics at ``slow_1p08V_125C`` (max RC),  the sign-off command's own extraction
                                  ``fast_1p32V_m40C`` (min RC) and             of the judged layout
                                  ``typ_1p20V_25C``
``<level>_func.sdc``,             constraints of each mode, resolved           ``write_sdc`` from a session that read
``_shift.sdc``, ``_bist.sdc``                                                  the judged database and the mode's
                                                                               constraints
================================= ============================================ ==========================================

The partition's abstract and models are the ones that the top's own flow
read (``build/mbt_part/mbt_part.lef`` and ``mbt_part_*.lib``). They are
written with the test pins free, so that they keep the scan arcs, and without
a driving cell on any input. The top's models are written without a driving
cell too, because the timing model would count it into every arc, the clock
port's included. The top's netlist instantiates ``mbt_part``, whose netlist,
parasitics and models lie in the partition's folder. Read each partition's
SPEF under its instance (``read_spef -path u_part0``) when you time the block
flat.

Every hand-off SDC holds plain commands: the clocks with their uncertainty and
propagation, the port budgets, case analysis, derates, loads, driving cells
and exceptions. It sources no script. Each port budget counts from the clock
pin of one register (``-reference_pin``), the one nearest the mean clock
arrival at all three corners. Sign-off chose that register in each corner's
own session, so a budget can count from a neighbouring register there. The
writer named the slow corner's cell library in each ``set_driving_cell``, and
that name is dropped, so that the file reads at every corner.

Checks
~~~~~~

``make check-views`` runs four checks on the folders, and
``make check-views-bad`` shows that each fails on a damaged copy. The last
run (views-1, on the layouts in the build folder at commit 31c2f51) gave these
results.

========================= ==================================================== ===================================
Target                    Compares                                             Result
========================= ==================================================== ===================================
``check-views-gds``       checksum of each GDS with the file that DRC and      equal at both levels
                          LVS judged
``check-views-lef``       abstract pins with the netlist's ports, by name and  395 pins (partition), 427 (top),
                          direction, and the VDD and VSS pins                  all matched
``check-views-sdc``       each SDC read back in a fresh session with only the  18 of 18 pass
                          netlist and Liberty, at every corner: no sourced
                          script, no error, no query that matches nothing, the
                          mode's clocks, and a budget on every port
``check-views-liberty``   the top timed flat over the partition's netlist and  func passes at every corner;
                          with the partition's models, on the extraction of    shift fails (see below)
                          ``check-flat-timing``: setup and hold slack at every
                          port and every top pin into a partition
========================= ==================================================== ===================================

In the Liberty check a model may read a pin at most 40 ps more optimistic and
100 ps more pessimistic than flat timing. In func mode the models stood within
41 ps of flat timing either way at 2,318 pins. A view of the wrong corner
fails by hundreds of picoseconds (the damaged case read 2.2 ns of hold
optimism), but an error as small as a driving cell counted into the arcs
(about 25 ps) stays inside the limit.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* In shift mode the partition's model reads the reset path into the
  partition up to 1.36 ns more optimistic than flat timing (``_25703_``, the
  test-mode reset mux ahead of ``u_part3/rst_n``, with 34 ns of slack at the
  slow corner). The model cannot show the paths that the test pins switch
  inside the partition. Time shift mode flat, with the partition's netlist.
* The partition's models were written on the flow's extraction, while the
  hand-off SPEF and sign-off use the corner extraction (max RC slow, min RC
  fast). Against flat timing on the corner extraction, single pins read up
  to 119 ps of setup optimism at the slow corner and 94 ps of hold optimism
  at the fast corner. The worst slacks of the block were the same either way.
* The top's models are written in func mode, so they hold no scan arcs, and
  they leave out the exceptions that name ``-through`` or ``-to`` points. No
  check compares the top's own models with flat timing.
* The models carry no noise, power or variation tables, and the abstract no
  antenna values.
