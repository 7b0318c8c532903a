Brooklime-MBT specification
===========================

Brooklime-MBT is the monopulse beam tracker of a satcom terminal ASIC. It takes
the despread samples of 16 subarrays, weights and combines them into one beam
for the modem, measures the pointing error with four squinted offset beams, and
closes the angle loop with a two-axis Kalman filter that also reads the
aircraft's inertial rate. It is built in IHP SG13G2 at 133 MHz in two levels.
This page is the plan that the RTL, the constraints and the layout follow.
What is seen at the ports and registers is specified in the interface
document, and the floorplan, power grid and port budgets in the physical
design document.

Levels
------

=========== ========== ====== ================= ==========================
Level       Module     Copies Cell estimate     SRAMs
=========== ========== ====== ================= ==========================
partition   mbt_part   4      17,000            2 x 256x64 (phase table, history)
top         mbt_top    1      15,000 own        2 x 256x48 (beam state, inertial)
=========== ========== ====== ================= ==========================

The partition is hardened once and placed four times as ``u_part0`` to
``u_part3``. Each serves four subarrays. The whole block holds about 83,000
placed cells, 32,000 of them unique.

``N_LANES`` sets the number of offset correlator lanes in a partition. Only 2
and 4 are legal, because 3 lanes cannot form both squint pairs, and
elaboration fails for any other value. The value is chosen at the first
synthesis of ``mbt_part`` as the one whose cell count lies nearer 17,000. The
counts and the choice are recorded in the runs folder.

Clocks, resets and modes
------------------------

=========== ===================== ============ ============== ==================================
Clock       Source                Period       Uncertainty    Clocks
=========== ===================== ============ ============== ==================================
``clk``     input port            7.518 ns     0.2 / 0.05 ns  everything but the AXI slave and TAP
``aclk``    clk / 2, outside      15.036 ns    0.4 / 0.05 ns  AXI4-Lite slave
``tck``     input port            40 ns        0.2 / 0.05 ns  TAP and its data registers
=========== ===================== ============ ============== ==================================

Uncertainty is given as setup / hold. ``aclk`` rises with every second rising
edge of ``clk`` at the pins, within a pin skew of 100 ps that the integration
holds. Paths between the two are timed as single-cycle ``clk`` paths with that
skew and the variation of the two unshared trees added to their uncertainty.
The block cannot tell which ``clk`` edge is an ``aclk`` edge, so every request
and acknowledge between the AXI slave and ``mbt_regs`` is a toggle that the
other side sees in either phase. ``tck`` is asynchronous, so every signal
between the TAP and the core passes a synchronizer.

Each clock has its own reset, asserted asynchronously and released by a reset
synchronizer. Registers that drive the ``clk``/``aclk`` crossing take a fully
synchronous copy of their domain's reset, so a reset never changes them between
clock edges. In scan test the reset synchronizers pass the reset pin through.

====== =============================================== ==========================================
Mode   Clocks                                          Case analysis
====== =============================================== ==========================================
func   ``clk``, ``aclk``, ``tck`` at speed             ``test_mode`` = 0, ``scan_en`` = 0
shift  ``clk`` and ``aclk`` at 40 ns, ``tck`` idle     ``test_mode`` = 1, ``scan_en`` = 1
bist   as func                                         ``test_mode`` = 0, ``scan_en`` = 0
====== =============================================== ==========================================

Data flow
---------

Each partition takes one sample per cycle on its west port. Four consecutive
samples with index 0 to 3 form one period. A sample is despread, then multiplied
by the combine weight of its subarray and by one offset weight per lane. The
four combine products of a period are summed into the partial sum beam, which
leaves the partition once a period. Each lane accumulates its products for each
subarray over the dwell.

The top adds the four partial sums into the combined beam, one sample every
four cycles. It owns the dwell timing: a cycle counter of four times the dwell
length issues a dwell start to all four partitions, and each partition ends its
dwell at its next period end. A dwell start carries the dwell number, so the
partitions cannot drift apart in their dwell count. A dwell that any partition
did not complete gives no update, and the next dwell is measured afresh.

When all four partitions have reported a dwell, the top adds their lane sums,
forms sum and difference per axis, and computes the monopulse ratio with the
shared multiplier and the sequential divider. The Kalman filter predicts and
updates angle, rate and gyro bias for each axis, applying the inertial rate only
when a new sample arrived during the dwell. The steering generator turns the
angle estimate into the pointing cell of the next free dwell and a batch of 16
steering commands. The batch is released at the dwell start that loads the
same cell's weights, and the lanes ignore the samples until a programmable
settling count after its last command is accepted.

Weights for the next dwell are read from the phase table into shadow flops and
copied into the active flops between the last sample of one dwell and the
first of the next. Firmware holds the table with a hold bit while it rewrites a
cell, and the hold takes effect only after a started prefetch has finished.

Latency
-------

================ =================================== ========================
Register         Place                               Work before it
================ =================================== ========================
1                partition, west edge                sample port
2                partition                           despread, weight select
3                partition                           multiply, first half
4                partition                           multiply, second half
5                partition, east edge                period sum, ``psum`` output
6                top, beside the partition column    wire from the partition
7                top                                 four-way add
8                top                                 round and saturate
9                top, east edge                      wire across the top, ``beam_*`` output
================ =================================== ========================

The combined sample of a period leaves 9 cycles after the period's last sample
enters, one cycle inside the limit of 10 that the modem's timing loop sets.
Register 9 only carries the wire across the block, so the combiner stands at
mid-height beside the partition column and register 9 at the east edge.

Update budget
-------------

================================================ ================
Step                                             Cycles (planned)
================================================ ================
drain the lanes and collect four reports         20
two monopulse ratios                             80 to 140
prediction, angle and rate updates, both axes    500
pointing cell, batch and records                 20
total, from the dwell's last sample              about 650
================================================ ================

The limit is 1,000 cycles. The measured figure is the ``update_cycles`` line
of the workload run.

Outlines
--------

Both outlines are derived from measured standard-cell area, as the physical
design document shows step by step. Utilization counts every standard cell
but fill and decap, spares included, over the core less the SRAMs and their
10 um halos.

The partition's outline holds its synthesized cells with scan flops
(391,323 um²), grown by the factor that a routed partition measured (1.125),
at 52% utilization, with both SRAMs and their halos as whole rows, at an
aspect ratio of 0.5. That gives a core of 3,018 sites by 193 rows and, with
a 4 um margin, a die of 1,456.6 x 737.5 um (1.074 mm²). The routed partition
reads 51.9% by the project's check (part-route-5).

The block's height is the partition column: four partitions and three
channels of 20 um rounded up to whole rows, 803 rows in all. Its width is
the port buffer rows west of the column (36 um), the column, a 20 um channel,
and a strip that holds the top's cells with scan flops (629,680 um²) grown by
8% at 35% of the strip's rows, beside its two SRAMs and their halos. The strip
is held at 35% rather than 52%, because strips at 45% and 55% failed global
routing. That gives a core of 4,593 sites by 803 rows and a die of
2,212.6 x 3,043.3 um (6.734 mm²), run top-route-14.

=========== ====================== ========== ====================
Level       Die                    Area       Run
=========== ====================== ========== ====================
partition   1,456.6 x 737.5 um     1.074 mm²  part-route-5
block       2,212.6 x 3,043.3 um   6.734 mm²  top-route-14
=========== ====================== ========== ====================

Memories
--------

=================== ========= ================================== ===================================
SRAM                Level     Contents                           Address
=================== ========= ================================== ===================================
phase table         partition 5 weights x 12 bits per subarray   cell x 4 + subarray
correlation history partition 4 lanes x 16 bits per subarray     (dwell mod 64) x 4 + subarray
beam state          top       angle and flags per dwell          dwell mod 256
inertial rate       top       2 x 24-bit rate per dwell          dwell mod 256
=================== ========= ================================== ===================================

All four are RM_IHPSG13_1P single-port macros used through ``mbt_sram_256x64``
and ``mbt_sram_256x48``. Read data has 5.2 ns of clock-to-output at the slow
corner, so it goes straight into a register at the pins. Input hold is about
1.0 ns at the slow corner, so each SRAM's clock pin is clocked about 0.9 ns
ahead of its interface registers by the clock tree, which also gives the read
path that time. ``A_DLY`` is tied to 1. The BIST engines use the macros' own
BIST port, clocked from ``clk`` like ``A_CLK``. The wrapper asserts that no
access is made in the cycle before or after ``A_BIST_EN`` changes.

Test
----

Scan flops replace every flop of the ``clk`` and ``aclk`` domains. Each
partition has four chains and the top three ``clk`` chains and one ``aclk``
chain. Chains are stitched by location after a first global placement, and no
chain ends on a synchronizer's first stage. Clock gates are transparent when
``test_mode`` or ``scan_en`` is 1.

Memory BIST runs March C- on all ten SRAMs at ``clk`` speed, started and read
through the TAP. Entry stops tracking at once, so BIST also runs when the
sample source has stopped.
