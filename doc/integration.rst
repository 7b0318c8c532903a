Integration notes
=================

Brooklime-MBT is delivered as a hardened block, ``mbt_top``, with its four
partitions and ten SRAMs inside. This page lists what you must provide around
it, how you place it and how firmware brings it up. Ports and registers are
specified in the interface document. Figures taken from the layout name the run
that made them.

Outline
-------

The die of run mend-2 is 2,185.76 x 3,043.34 um (6,652,011 um²). The block's
DEF, GDS and abstract share one coordinate frame, in which the die runs from
(0.32, 3.56) to (2,186.08, 3,046.90) um. The outline of the abstract starts at
the origin, so it reaches 0.32 um beyond the die on the west and 3.56 um on the
south, and the block has no shapes in those strips. The die's width is the
partition column's and a strip of 660 um east of it (the physical design
document, Compact top). Take the outline from the abstract that you receive.

Pins
----

Every signal pin stands on the die edge. Pins on the west and east edges are on
Metal3, pins on the north and south edges on Metal2. Each pin is 0.20 um wide
and reaches 0.72 um into the die. Pin centres are at least 0.84 um apart on the
west and east edges and 0.96 um apart on the north and south edges. The table
gives the pin centres of run mend-2, read from its sign-off DEF, as y on the west
and east edges and x on the north and south edges.

=============================== ====== ====== ==== ==========================
Group                           Edge   Layer  Pins Span along the edge (um)
=============================== ====== ====== ==== ==========================
``smp0_*``                      west   Metal3 36   2,691.98 to 2,836.46
``smp1_*``                      west   Metal3 36   1,928.42 to 2,072.90
``smp2_*``                      west   Metal3 36   1,164.86 to 1,309.34
``smp3_*``                      west   Metal3 36   401.30 to 545.78
``rst_n``                       east   Metal3 1    1,425.26
``clk``                         east   Metal3 1    1,469.78
``steer_*``                     east   Metal3 34   1,552.10 to 1,597.46
``beam_*``                      east   Metal3 33   1,598.30 to 1,625.18
``scan_in``                     north  Metal2 20   1,516.64 to 2,043.68
``scan_out``                    north  Metal2 20   1,532.00 to 1,583.84
``scan_en``                     north  Metal2 1    1,547.36
``test_mode``                   north  Metal2 1    1,564.64
``nav_*``                       north  Metal2 50   1,992.80 to 2,039.84
``s_axi_*``                     south  Metal2 114  1,516.64 to 1,730.72
``aclk``                        south  Metal2 1    1,650.08
``aresetn``                     south  Metal2 1    1,666.40
``trst_n``                      south  Metal2 1    1,702.88
``tdi``, ``tms``                south  Metal2 2    1,741.28 and 1,744.16
``tdo``, ``tdo_en``             south  Metal2 2    1,746.08 and 1,747.04
``tck``                         south  Metal2 1    1,748.00
=============================== ====== ====== ==== ==========================

The floorplan script holds each group to a region of its edge, and the pin
placer picks the places inside it, so positions can change between runs. Each
sample group stays within the height of its partition, which for ``smp0_*`` is
y = 2,301.80 to 3,042.90 um. The east pins stay in the middle 200 um of the
core's height (y = 1,425.23 to 1,625.23 um). The north and south pins stay east
of x = 1,517.28 um, where the strip beside the partition column begins. The
partitions stand in a column on the west side, ``u_part0`` at the north, so the
sample groups are in the order 0 to 3 from north to south.

The inputs ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wstrb``
drive nothing inside the block, as the interface allows. They keep their pins,
and you can tie them to any level.

Clocks and resets
-----------------

======== ====== =========================================================
Clock    Edge   What you drive
======== ====== =========================================================
``clk``  east   133 MHz (7.518 ns)
``aclk`` south  ``clk`` divided by 2, in phase with ``clk``
``tck``  south  up to 25 MHz (40 ns), asynchronous to ``clk`` and ``aclk``
======== ====== =========================================================

Drive ``aclk`` from ``clk`` through a divider by 2, so that each rising edge
of ``aclk`` lies within 100 ps of a rising edge of ``clk`` at the block's pins.
The block times the paths between the two clocks as single-cycle ``clk`` paths
and budgets that 100 ps in their uncertainty, so a larger pin skew eats into
its setup and hold margins. The phase of the divider after reset is free,
because the block does not depend on which ``clk`` edge is an ``aclk`` edge.
Note that the two pins are far apart. In run mend-2 ``clk`` stands on
the east edge at y = 1,469.78 um and ``aclk`` on the south edge at
x = 1,650.08 um, about 2,000 um apart along the edges, so the chip's clock
tree must balance its two branches to these pins.

In scan shift the tester drives ``clk`` and ``aclk`` in phase at 40 ns and
keeps ``tck`` idle.

============= ========= ====== ================================================
Reset         Clock     Edge   Clears
============= ========= ====== ================================================
``rst_n``     ``clk``   east   the core, which is every unit but the AXI slave
                               and the TAP
``aresetn``   ``aclk``  south  the AXI slave only
``trst_n``    ``tck``   south  the TAP (IDCODE selected, Test-Logic-Reset)
============= ========= ====== ================================================

All three are active low. You can assert each of them asynchronously and
independently of the others. Each enters a reset synchronizer on its own
clock, which releases it on the second rising edge of that clock after the pin
rises, so in functional use the release needs no timing relation to the clock.
The partitions leave reset one ``clk`` cycle after the rest of the core.

Hold each reset low for at least two rising edges of its clock, with the clock
running. The registers on the ``clk``/``aclk`` crossing, in the AXI slave and
the register file, take a synchronous copy of their domain's reset from a third
register stage, so they are cleared only on clock edges, and at power-up in no
other way. Keep ``aclk`` running during a core reset as well, because the AXI
slave needs it to answer a transfer that was in flight when ``rst_n`` fell.
After ``trst_n`` rises, give ``tck`` two cycles before the first TMS sequence,
since the TAP stays in Test-Logic-Reset until its synchronizer releases it.

In scan test (``test_mode`` = 1) the three resets bypass their synchronizers
and act on the registers straight from the pins. While a reset is low, the
outputs of its domain are held at 0, as the interface document gives in its
section Resets.

Port timing
-----------

The constraints hold the block to these budgets, counted from the mean clock
arrival at its registers. A valid/ready pair keeps one budget for both directions.

=========================== ======== ========== =================
Group                       Clock    Input (ns) Output (ns)
=========================== ======== ========== =================
``smpk_*``                  clk      3.4
``beam_*``                  clk                 3.0
``steer_*``                 clk      3.8        3.8
``nav_*``                   clk      3.0        3.0
``s_axi_*``                 aclk     7.5        7.5
``tdi``, ``tms``, ``tdo*``  tck      16         16
``test_mode``, ``scan_en``  clk      3.0
``scan_*[18:0]``            clk      3.0        3.0
``scan_*[19]``              aclk     3.0        3.0
=========================== ======== ========== =================

Power
-----

The block has one supply domain with the rails VDD and VSS. The SRAMs' own
supply pins are joined to these rails inside the block, so you connect VDD and
VSS only.

The block's supply pins are its TopMetal2 straps. They run east and west
across the core, 10 um wide, one per rail every 75.6 um, and VSS and VDD
alternate 37.8 um apart, from VSS at y = 21.16 um in the south to VDD at
y = 3,007.36 um in the north (centres, run mend-2). Below them, TopMetal1 stripes 10 um
wide run north and south over the whole block, one per rail every 75.6 um, and
carry the current from the straps to the partitions.

Feed each rail at five taps, three on its northernmost strap and two on its
southernmost, at a sixth, a half and five sixths of the core's width in the
north and at a quarter and three quarters in the south. The static IR limit of
2% at 1.25 times peak power is shared between the levels (top 1.375%,
partition 0.625%), and the block's share holds only with the chip's supply
delivered at these points. The flow prints the taps at its final stage, and
these are the positions of run mend-2, the same as those of mend-1:

===== ====== ========== ========== ==========
Rail  Edge   Layer      x (um)     y (um)
===== ====== ========== ========== ==========
VDD   north  TopMetal2  367.35     3,007.36
VDD   north  TopMetal2  1,093.20   3,007.36
VDD   north  TopMetal2  1,819.05   3,007.36
VDD   south  TopMetal2  548.76     58.96
VDD   south  TopMetal2  1,637.64   58.96
VSS   north  TopMetal2  367.35     2,969.56
VSS   north  TopMetal2  1,093.20   2,969.56
VSS   north  TopMetal2  1,819.05   2,969.56
VSS   south  TopMetal2  548.76     21.16
VSS   south  TopMetal2  1,637.64   21.16
===== ====== ========== ========== ==========

The x positions follow the core's width, which can change between runs, so
take the taps from ``build/mbt_top/taps.txt`` of the layout that you receive.

At each tap you must land the chip's supply of that rail on the strap.
TopMetal2 is the top metal of the kit, and the block's TopMetal2 fill (squares
of 10 x 5 um, kept 4.9 um from the straps) lies between the straps and between
the north straps and the die edge, up to y = 3,038.56 um. A feed on TopMetal2
from the die edge would clash with that fill, and the north VSS taps lie behind
the north VDD strap, as the south VDD taps lie behind the south VSS strap. The
layout thus leaves only a connection from above, through an opening in the
passivation on each tap. Whatever you land there must touch only the strap of
its rail, which is 10 um wide with 27.8 um to the next strap. The taps have not been checked against a chip
floorplan or a pad or bump arrangement.

Routing blockages
-----------------

The block uses every routing layer of the kit, so you must route no chip wire
across its outline on any layer. Signals are routed on Metal2 to TopMetal1
(501 nets have wires on TopMetal1 in the DEF of run top-route-18), power is on
TopMetal1 and TopMetal2 as given above, and metal fill covers every layer from
Metal1 to TopMetal2. Neither TopMetal1 nor TopMetal2 is free over the block.
The figures of this section come from the layout of Release 1.0
(top-route-18) and were not measured again on runs mend-1 and mend-2.

The views stage writes the abstract with ``write_abstract_lef`` and its
default settings. The build of top-route-18 holds no views of the top, so for
this page an abstract was written the same way from a copy of its final
layout. Its obstructions cover the share of the outline given below and leave
open only the signal pins and the TopMetal2 straps, which are the supply pins.

=========== ============================================== ===========
Layer       Use in the block (top-route-18)                Obstructed
=========== ============================================== ===========
Metal1      cell rails, pin access, fill                   99.4%
Metal2      signals, north and south pins, fill            99.4%
Metal3      signals, west and east pins, fill              99.4%
Metal4      signals, fill                                  99.5%
Metal5      signals, fill                                  99.3%
TopMetal1   signals, supply stripes, fill                  99.1%
TopMetal2   supply straps, fill                            98.9%
=========== ============================================== ===========

Bring-up sequence
-----------------

1. With the three clocks running, release the resets. The AXI slave raises
   its ready outputs a few cycles after both ``rst_n`` and ``aresetn`` are
   high.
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

The BIST engines run March C- on all ten SRAMs at once, at ``clk`` speed, and
you start and read them through the TAP. The TAP's instruction register is 4
bits long, Capture-IR loads ``0001``, and every register shifts its least
significant bit first.

=============== ====== ====== ==============================================
Instruction     Code   Length Data register
=============== ====== ====== ==============================================
IDCODE          0001   32     ``0x1000_A001``, selected after a TAP reset
BIST_CTRL       1000   1      Update-DR with 1 starts a run
BIST_STATUS     1001   32     status word, taken in Capture-DR
BYPASS          others 1
=============== ====== ====== ==============================================

=========== ==========================================================
Bits        BIST_STATUS field
=========== ==========================================================
[0]         done, the last run has finished
[1]         running
[11:2]      fail, one bit per SRAM number
[15:12]     lowest SRAM number that failed
[23:16]     first failing address of that SRAM
[31:24]     0
=========== ==========================================================

SRAM numbers 0 to 7 are in the partitions (``2k`` the phase table and
``2k + 1`` the history of ``u_partk``), 8 is the beam state and 9 the inertial
SRAM. To run BIST:

1. Load instruction ``1000`` (BIST_CTRL), shift a single 1 into the data
   register and pass Update-DR. Tracking stops within a few ``clk`` cycles,
   ``STATUS.BIST_ACTIVE`` reads 1, and every AXI access to an SRAM window is
   answered with SLVERR until the run ends.
2. Load instruction ``1001`` (BIST_STATUS) and shift the 32 bits out,
   repeating the data scan until ``done`` reads 1. A passing run reads
   ``0x0000_0001``.
3. Repeat steps 3 and 4 of the bring-up. A passing run leaves every SRAM word
   at 0 and clears ``CTRL.TRACK``.

Each march makes ten accesses per word on 256 words, one access per ``clk``
cycle, so a run takes about 2,560 ``clk`` cycles (19 us) plus the entry and
exit. That figure is read from the RTL and has not been measured. A start
while a run is in progress is ignored, and a TAP reset during a run lets it
finish.

With Release 1.1 you can park ``tck`` in Run-Test/Idle while BIST runs.
After ``tck`` restarts, spend five cycles in Run-Test/Idle before you walk
to Capture-DR of BIST_STATUS, so that the capture falls on the eighth rising
edge or later (Brooklime-MBT interface description, Memory BIST, Status
capture). Release 1.0 lacks this change, and its own integration notes
(commit eddbb3a) give the rule that holds for its layout.

Scan
----

============= ==================================================================
Pin           Use
============= ==================================================================
``test_mode`` 1 in scan test. The clock gates are transparent, the three resets
              come straight from their pins and ``scan_out`` follows the chains.
``scan_en``   1 while the chains shift. It also opens the clock gates.
``scan_in``   chain inputs, 20 bits
``scan_out``  chain outputs, 20 bits, held at 0 while ``test_mode`` is 0
============= ==================================================================

Hold ``test_mode`` and ``scan_en`` at 0 in functional use and in BIST. In scan
test, shift at 40 ns with ``clk`` and ``aclk`` in phase, and keep ``tck``
idle. Scan flops replace every register of the ``clk`` and ``aclk`` domains.
The 78 registers of the TAP (``tck`` domain) and the spare flops (268 at the
top and 104 in each partition) are on no chain. The layout stitches the chains
by location after its first global placement, so their order is the one in the
routed netlist, which your pattern generator must read.

The chain lengths below were counted on the routed netlists of the top and of
the partition in the build of run top-route-18, by following each chain from its ``scan_in`` port through
buffers and inverters to its ``scan_out`` port. They agree with the stitching
lines in the flow's logs. Every chain passes through an even number of
inverters, so each shifts its data uninverted.

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

=============== ========= ============================== ===========
Chains          Clock     Registers                      Flops
=============== ========= ============================== ===========
``4k`` to       ``clk``   chain ``j`` of ``u_partk`` in  900 each
``4k + 3``                chain ``4k + j``
16, 17 and 18   ``clk``   the top's ``clk`` registers    2,012 each
19              ``aclk``  the top's ``aclk`` registers   96
=============== ========= ============================== ===========

The 20 chains hold 20,532 flops. The longest, at 2,012 flops, sets the shift
time at about 80 us per load at 40 ns.

Hand-off views
--------------

``make views`` writes one folder for each level, ``build/views/mbt_part``
and ``build/views/mbt_top``, from the layouts that sign-off judged: the
partition's final layout and the top's sign-off ECO layout (``6_eco``). The
target reads the ECO layout as it stands and never reruns the ECO, so you run
``make eco`` or ``make signoff`` first. ``make signoff`` builds the views
beside the top's whole sign-off run, and ``make check-views`` checks them. Each folder also holds
``SHA256SUMS`` of its files.

Release 1.1 hands off the patched top from ``build/views_eco/mbt_top``,
which ``make eco-views`` writes with the same files from the ECO layout
(``build/eco/mbt_top/6_eco``) and ``make eco-check-views`` checks beside the
partition's views, which are unchanged.

================================= ============================================ ==========================================
File                              Contents                                     Made from
================================= ============================================ ==========================================
``<level>.gds``                   merged GDS with the standard cells, SRAMs    a copy of the judged file:
                                  and fill, and at the top the four            ``mbt_part/final.gds``,
                                  partitions                                   ``mbt_top/6_eco.gds``
``<level>.lef``                   abstract                                     ``write_abstract_lef`` on the judged
                                                                               database
``<level>_slow.lib``,             timing model at one corner, at the top that  ``write_timing_model``, one session per
``_fast.lib``, ``_typical.lib``   of functional mode                           corner with only that corner loaded
``mbt_top_shift_slow.lib``,       the top's timing model of shift mode at one  the same, with the shift constraints
``_fast.lib``, ``_typical.lib``   corner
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

The top has one timing model for each mode and corner, and each names its cell
``mbt_top``. Load the model of the mode that a scenario times, together with
that mode's constraints.

====== ================================ ============================ =======================
Mode   File                             Library                      Constraints
====== ================================ ============================ =======================
func   ``mbt_top_<corner>.lib``         ``mbt_top_<corner>``         ``mbt_top_func.sdc``
shift  ``mbt_top_shift_<corner>.lib``   ``mbt_top_shift_<corner>``   ``mbt_top_shift.sdc``
====== ================================ ============================ =======================

The corners are ``slow``, ``fast`` and ``typical``. A separate model per mode is
kept because a Liberty cell holds one set of arcs, while the two modes set the
test pins to opposite values and so time different paths through the scan
multiplexers and reset bypasses. A single model written with the test pins free
would hold the union of both modes, pessimistic in each, and would still miss
the paths that the test pins switch inside the block, as the partition's model
does in shift mode. BIST mode has no model.

The model has no register inside, so the port budgets of the SDC, which count
from a register's clock pin (``-reference_pin``), cannot be applied to it as
written. Without the reference pin they count from the clock at the block's
clock pins, and the model's arcs carry the clock latency inside the block.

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

``make check-views`` runs five checks on the folders, and
``make check-views-bad`` shows that each fails on a damaged copy.
``make signoff`` runs them where it writes the views, so a failing view fails
it. Run views-3, inside closing-2 on commit e5b7982, gave these results.

========================= ==================================================== ===================================
Target                    Compares                                             Result (views-3)
========================= ==================================================== ===================================
``check-views-gds``       checksum of each GDS with the file that DRC and      equal at both levels
                          LVS judged
``check-views-lef``       abstract pins with the netlist's ports, by name and  395 pins (partition), 427 (top),
                          direction, and the VDD and VSS pins                  all matched
``check-views-sdc``       each SDC read back in a fresh session with only the  18 of 18 pass
                          netlist and Liberty, at every corner: no sourced
                          script, no error, no query that matches nothing, the
                          mode's clocks, and a budget on every port
``check-views-liberty``   the top timed flat over the partition's netlist and  func and shift pass at every
                          with the partition's models: setup and hold slack    corner, within -0.042 to +0.040 ns
                          at every port and every top pin into a partition     at up to 2,355 pins
``check-views-top-model`` the block timed flat over both netlists and as the   func and shift pass at every
                          top's model of the same mode: setup and hold slack   corner, within -0.046 to +0.035 ns
                          at every port                                        at up to 414 ports
========================= ==================================================== ===================================

In the Liberty check a model may read a pin at most 40 ps more optimistic and
100 ps more pessimistic than flat timing. Both sessions read the hand-off
extraction of the corner, from which the models were written. A view of the
wrong corner fails by hundreds of picoseconds, but an error as small as a
driving cell counted into the arcs (about 25 ps) stays inside the limit.

The partition's model holds its clock pin's load as one lumped capacitance,
about 0.23 pF, most of it the partition's own wire from the pin to its first
clock buffer. Flat, that wire's resistance shields the capacitance from the
top's driver. A top that times the partition through its model therefore sees
the driver of each copy's clock pin 38 to 46 ps slower than flat timing does
at the slow corner, and every output of the copy that much later: hold at the
partition's outputs reads up to 39.8 ps optimistic in Release 1.0 and 43 ps
in the compact derivative, and hold into the partition up to 44 ps
pessimistic (``runs/compact-views-2.rst``). A partition with its first clock
buffer at the clock pin reads within 5 ps of flat (trial clock-entry-1), but
the released partition has none. An integrator who times hold
with the models leaves 45 ps at the slow corner on paths that a partition
launches, or times them flat. ``make check-views-liberty
VIEWS_REPORT_PINS='...'`` reports the hold paths through the named pins in
full in both sessions' logs, which is how these terms were read; it does not
change the check's verdict.

In scan shift, ``rst_n`` passes the test mux straight to the registers, the
partitions' included, and the shift constraints budget it like the other
tester inputs, setup and hold. The functional bound on the resets ignores
clock latency, which a model cannot follow, because its arcs count from its
clock pin: under that bound the partition's model read the reset path into
each partition up to 1.38 ns optimistic at the slow corner, the partition's
clock insertion delay. Earlier runs of the check also read the flat netlist
on the flow's nominal extraction, which put single output pins up to
150 ps from the model.

The top's model check holds each model to the same limits. The flat session
links the top's and the partition's netlists, with both levels' hand-off SPEF
of the corner, the partition's under each instance. The top's models were
written on the same extraction of the ECO layout. The model
session instantiates the model in a wrapper that brings every port out under
its own name. Both read the mode's hand-off SDC, with these changes:

* ``-reference_pin`` is dropped from every budget, as given above.
* ``-ignore_clock_latency`` is dropped from the exceptions, because the model
  folds the clock latency inside the block into its check arcs.
* The driving cells are dropped, because the models are written without them.
* The model session drops the case analysis on the partitions' scan outputs,
  which its model already holds, and the check stops on any other constraint
  that names a pin inside the block.
* Paths that end at an internal path endpoint are passed over. These are the
  data inputs of test-mode reset multiplexers that case analysis cuts, where a
  reset port's ``set_max_delay`` stops (9 paths in func, 4 in shift), and a
  model has no such endpoint.

Run views-3 gave these differences, model minus flat, over the ports with a
path in both sessions. The clock ports are left out.

====== ======= ================== ====== ================== =====
Mode   Corner  Setup (ns)         Ports  Hold (ns)          Ports
====== ======= ================== ====== ================== =====
func   slow    -0.005 to +0.035   394    -0.039 to +0.000   391
func   fast    -0.003 to +0.012   394    -0.014 to +0.000   391
func   typical -0.004 to +0.021   394    -0.024 to +0.000   391
shift  slow    -0.046 to +0.035   414    -0.039 to +0.034   412
shift  fast    -0.016 to +0.012   414    -0.014 to +0.012   412
shift  typical -0.028 to +0.021   414    -0.024 to +0.021   412
====== ======= ================== ====== ================== =====

The largest optimism is at ports that lead into a partition (``scan_in[6]``
and the sample ports), where the top's model inherits the partition's. In
``make check-views-bad`` (run views-bad-3, on the same layouts as views-3)
the fast model put in place of the slow one read 2,562 ps of setup optimism
at ``nav_ready``, and the functional model used for shift left the 20 scan
outputs without a path and read ``rst_n`` 5,248 ps optimistic.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The top's models leave out the exceptions that name ``-through`` or ``-to``
  points, and they cannot honour ``-ignore_clock_latency``. With the hand-off
  SDC applied as it stands (``VIEWS_TOP_MODEL_INTEGRATOR=1``, run
  integrator-3 on the views of views-3), the reset budgets read optimistic by
  the clock latency at the reset registers: ``rst_n`` by 2.57 ns in func
  mode, ``aresetn`` by 2.19 ns and ``trst_n`` by 0.74 ns at the slow corner,
  and about 40% of that at the fast corner. In shift mode ``rst_n`` is a
  budgeted input and reads within 62 ps. Time the reset ports flat, with the
  block's netlist and SPEF.
* The model shows each input as one lumped capacitance, while the ``clk`` port
  and several scan ports of the top carry a long routed wire (the slow model
  gives ``clk`` 0.26 pF). A driving cell on such a pin is timed later through
  the model than flat. In the same run this read up to 99 ps of setup
  optimism at the sample inputs and 98 ps of hold optimism at the scan outputs
  (slow corner), against at most 35 ps without the driving cells.
* The models carry no noise, power or variation tables, and the abstract no
  antenna values.

The views hold the block alone. The GDS of run top-route-18 has no pad ring,
seal ring or passivation opening, so the supply connection at the taps is the
chip's to draw.

