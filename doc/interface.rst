Brooklime-MBT interface
=======================

This page specifies what you see at the ports of the block (``mbt_top``) and of
its partition (``mbt_part``), the register map, the SRAM windows and their
formats, and the arithmetic that produces every output. It is written so that a
testbench and a reference model can be built from it alone. Where two requests
can meet on one address or resource, the outcome is given, or the order is
stated to be free.

All numbers are two's complement unless a field is called unsigned. ``x >>> n``
is an arithmetic shift right (rounding toward minus infinity). ``sat_n(x)``
clamps ``x`` to the signed ``n``-bit range. ``rnd16(x)`` is
``(x + 2^15) >>> 16`` computed without overflow.

Block ports
-----------

Clocks and resets
~~~~~~~~~~~~~~~~~

=========== ===== ======================================================
Port        Dir   Description
=========== ===== ======================================================
``clk``     in    core clock, 133 MHz (7.518 ns)
``rst_n``   in    core reset, active low, asynchronous assertion
``aclk``    in    AXI clock, ``clk`` divided by 2 outside the block
``aresetn`` in    AXI reset, active low
``tck``     in    TAP clock, 25 MHz, asynchronous to ``clk``
``trst_n``  in    TAP reset, active low
=========== ===== ======================================================

``aclk`` rises together with every second rising edge of ``clk`` at the
block's pins, within 100 ps. Which ``clk`` edge that is can change at every
reset of the system and is not seen by the block.

Sample ports (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~

There are four identical groups, ``k`` = 0 to 3, one per partition. Partition
``k`` serves subarrays ``4k`` to ``4k + 3``.

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``smpk_i``         in    16      in-phase sample
``smpk_q``         in    16      quadrature sample
``smpk_idx``       in    2       subarray index within the partition
``smpk_valid``     in    1       sample valid
``smpk_chip``      in    1       PN chip from acquisition, 1 negates the sample
================== ===== ======= ============================================

A sample period is four consecutive valid samples with index 0, 1, 2 and 3.
The source sends one sample per ``clk`` cycle, so a period normally takes four
cycles. ``valid`` may drop between samples. A sample whose index is not the one
expected (0 after 3 or after a reset, otherwise the previous index plus 1)
sets the sticky index error of its partition and starts a new period if its
index is 0. A period that is not completed in order is not combined and does
not count toward the dwell.

Combined beam and steering (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``beam_i``         out   16      combined beam, in-phase
``beam_q``         out   16      combined beam, quadrature
``beam_valid``     out   1       one cycle per combined sample
``steer_cmd``      out   32      steering command to the phase-shifter driver
``steer_valid``    out   1       command valid
``steer_ready``    in    1       the serializer takes the command when both are 1
================== ===== ======= ============================================

``steer_cmd`` and ``steer_valid`` are held until the command is accepted.

Inertial rate (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``nav_rate_az``    in    24      azimuth rate, Q8.16
``nav_rate_el``    in    24      elevation rate, Q8.16
``nav_valid``      in    1       sample valid
``nav_ready``      out   1       1 whenever the core is out of reset
================== ===== ======= ============================================

Test (north edge)
~~~~~~~~~~~~~~~~~

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``test_mode``      in    1       1 in scan test: clock gates open, resets from the pin
``scan_en``        in    1       1 while shifting
``scan_in``        in    20      chain inputs
``scan_out``       out   20      chain outputs
================== ===== ======= ============================================

Chains 0 to 15 belong to the partitions (chain ``4k + j`` is chain ``j`` of
``u_partk``). Chains 16 to 18 hold the top's ``clk`` registers and chain 19
its ``aclk`` registers. The TAP is not scanned. In functional use
``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is driven low.

AXI4-Lite slave (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All signals are on ``aclk``. Addresses are byte addresses. Only whole 32-bit
words are transferred: ``s_axi_wstrb`` is ignored and the two low address bits
are ignored.

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``s_axi_awaddr``   in    16      write address
``s_axi_awvalid``  in    1
``s_axi_awready``  out   1
``s_axi_wdata``    in    32
``s_axi_wstrb``    in    4       ignored
``s_axi_wvalid``   in    1
``s_axi_wready``   out   1
``s_axi_bresp``    out   2       OKAY (0) or SLVERR (2)
``s_axi_bvalid``   out   1
``s_axi_bready``   in    1
``s_axi_araddr``   in    16      read address
``s_axi_arvalid``  in    1
``s_axi_arready``  out   1
``s_axi_rdata``    out   32
``s_axi_rresp``    out   2       OKAY (0) or SLVERR (2)
``s_axi_rvalid``   out   1
``s_axi_rready``   in    1
================== ===== ======= ============================================

TAP (south edge)
~~~~~~~~~~~~~~~~

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``tms``            in    1       sampled on the rising edge of ``tck``
``tdi``            in    1       sampled on the rising edge of ``tck``
``tdo``            out   1       changes on the falling edge of ``tck``
``tdo_en``         out   1       1 in Shift-IR and Shift-DR
================== ===== ======= ============================================

Partition ports
---------------

``mbt_part`` is hardened once and placed four times. Its sample group is on
its west edge, everything else on its east edge. All signals are on ``clk``.

================== ===== ======= ============================================
Port               Dir   Width   Description
================== ===== ======= ============================================
``clk``            in    1
``rst_n``          in    1       core reset from the top, one cycle late
``smp_i``          in    16      as ``smpk_i``
``smp_q``          in    16      as ``smpk_q``
``smp_idx``        in    2       as ``smpk_idx``
``smp_valid``      in    1       as ``smpk_valid``
``smp_chip``       in    1       as ``smpk_chip``
``psum_i``         out   25      partial sum beam of the period, in-phase
``psum_q``         out   25      partial sum beam of the period, quadrature
``psum_valid``     out   1       one cycle per completed period
``corr_valid``     out   1       a lane result is on ``corr_*``
``corr_lane``      out   2       lane of the result
``corr_i``         out   40      lane sum over the partition's four subarrays
``corr_q``         out   40
``corr_dwell``     out   8       dwell number of the result
``corr_periods``   out   15      completed periods in the dwell
``corr_cell``      out   6       pointing cell of the weights used
``corr_error``     out   1       sticky index error, cleared by a register write
``dwell_run``      in    1       level: tracking runs; 0 abandons the dwell. It rises only with a ``dwell_start`` that has ``dwell_swap``.
``dwell_start``    in    1       pulse: end the current dwell at the next period end, which can be that of an index-3 sample in the same cycle
``dwell_num``      in    8       number of the dwell that starts
``dwell_swap``     in    1       with ``dwell_start``: load the shadow weights
``dwell_blank``    in    1       lanes ignore samples while 1
``dwell_fetch``    in    1       pulse: prefetch ``dwell_cell`` into the shadow flops
``dwell_cell``     in    6       pointing cell to prefetch
``dwell_fetched``  out   1       the shadow flops hold a complete set of ``dwell_cell``
``cfg_req``        in    1       pulse: configuration access
``cfg_write``      in    1       1 write, 0 read
``cfg_space``      in    2       0 registers, 1 phase table, 2 history
``cfg_addr``       in    8       word address
``cfg_wdata``      in    64
``cfg_ack``        out   1       pulse: access done
``cfg_rdata``      out   64      valid with ``cfg_ack``
``bist_req``       in    1       level: stop and give the SRAMs to BIST
``bist_idle``      out   1       the SRAM ports are idle and in BIST hands
``bist_start``     in    1       pulse: run March C- on both SRAMs
``bist_done``      out   1       level, until ``bist_req`` falls
``bist_fail``      out   2       per SRAM: 0 phase table, 1 history
``bist_fail_addr`` out   16      first failing address, phase table in [7:0], history in [15:8]
``test_mode``      in    1
``scan_en``        in    1
``scan_in``        in    4
``scan_out``       out   4
================== ===== ======= ============================================

The scan outputs of the partition are driven low in its RTL and are connected
to the chains when scan is inserted.

Data path arithmetic
--------------------

Sample and weights
~~~~~~~~~~~~~~~~~~

A weight is a complex number with 6-bit I and Q parts in Q1.5, so 32 stands for
1.0. A phase-table word holds five weights of one subarray and one cell. The
chip is applied first, in 17 bits, so that -32768 negates exactly::

    s_i = chip ? -smp_i : smp_i          (17 bits)
    s_q = chip ? -smp_q : smp_q

The complex product of a sample with a weight ``w`` is::

    p_i = s_i * w_i - s_q * w_q          (23 bits, exact)
    p_q = s_i * w_q + s_q * w_i

Phase-table word
~~~~~~~~~~~~~~~~

=========== =================================== ===================
Bits        Weight                              Lane (4 lanes)
=========== =================================== ===================
[5:0]       combine, I
[11:6]      combine, Q
[17:12]     plus azimuth, I                     0
[23:18]     plus azimuth, Q                     0
[29:24]     minus azimuth, I                    1
[35:30]     minus azimuth, Q                    1
[41:36]     plus elevation, I                   2
[47:42]     plus elevation, Q                   2
[53:48]     minus elevation, I                  3
[59:54]     minus elevation, Q                  3
[63:60]     unused, read back as written
=========== =================================== ===================

The word for subarray ``j`` (0 to 3 within the partition) and pointing cell
``c`` (0 to 63) is at table address ``4c + j``.

Partial sum beam
~~~~~~~~~~~~~~~~

For each completed period the partition sums the combine products of its four
subarrays and presents the result once::

    psum_i = sum over j of p_i(sample j, combine weight j)     (25 bits)
    psum_q = sum over j of p_q(sample j, combine weight j)

Combined beam
~~~~~~~~~~~~~

The top adds the four partial sums of one period when all four ``psum_valid``
coincide. The sum is rounded and saturated::

    beam_i = sat_16((psum0_i + psum1_i + psum2_i + psum3_i + 128) >>> 8)
    beam_q = sat_16((psum0_q + psum1_q + psum2_q + psum3_q + 128) >>> 8)

If the four valids do not coincide, the period is dropped, no ``beam_valid``
is given for it, and the sticky combiner error is set. The latency from the
index-3 sample of a period on the west port to ``beam_valid`` on the east port
is 9 cycles when the four ports run in lockstep, against a limit of 10.

Offset lanes
~~~~~~~~~~~~

With ``N_LANES`` = 4, lane 0 uses the plus azimuth weight, lane 1 minus
azimuth, lane 2 plus elevation and lane 3 minus elevation. With ``N_LANES`` =
2, dwells with an even number measure azimuth (lane 0 plus, lane 1 minus) and
dwells with an odd number measure elevation (lane 0 plus, lane 1 minus).

For every valid sample that is not blanked, each lane adds the product of the
sample with its offset weight into an accumulator of that subarray (38 bits,
I and Q). A blanked sample is one taken while ``dwell_blank`` is 1. At the end
of a dwell each accumulator gives two results:

* a history byte pair, ``h_i = sat_8(acc_i >>> hist_shift)`` and the same for Q;
* its contribution to the lane sum of the partition,
  ``corr_i = sum over j of acc_i(j)`` (40 bits), and the same for Q.

The accumulators start again from zero for the next dwell. A dwell in which a
subarray had no accumulated sample gives zero for that subarray.

History word
~~~~~~~~~~~~

=========== ===================================
Bits        Field
=========== ===================================
[7:0]       lane 0, I
[15:8]      lane 0, Q
[23:16]     lane 1, I
[31:24]     lane 1, Q
[39:32]     lane 2, I (0 with 2 lanes)
[47:40]     lane 2, Q (0 with 2 lanes)
[55:48]     lane 3, I (0 with 2 lanes)
[63:56]     lane 3, Q (0 with 2 lanes)
=========== ===================================

The word of subarray ``j`` for dwell number ``n`` is written at history address
``4 * (n mod 64) + j`` for every dwell that ends, complete or not.

Dwells
------

Dwell timing
~~~~~~~~~~~~

The top owns the dwell timing. While tracking runs, its dwell timer counts
``4 * L`` cycles for each dwell, where ``L`` (1,024 to 16,384 periods) is the
``DWELL_LEN`` register sampled when the dwell starts, so a new length takes
effect at the next dwell boundary. At each expiry the top issues a dwell start
to all four partitions through register slices of equal length. Each partition
ends its current dwell at its next period end and begins the next dwell with the
following period. Its report then carries the number of periods it completed.

A dwell is complete when all four partitions report the same dwell number, the
same pointing cell, and ``L`` completed periods. Only a complete dwell gives a
filter update. Otherwise the update is skipped, the sticky dwell error is set,
and the beam state record is written with the mismatch flag. Because the
partitions never count dwells on their own, a gap on one port costs the dwell
in which it occurs and tracking resumes with the next one. An incomplete dwell
changes no filter state and leaves ``DWELL_NUM`` as it was. A partition whose
port is silent at a dwell start ends its dwell at its next period end, however
late, so its report then belongs to a later dwell and fails the check.

Dwell reports
~~~~~~~~~~~~~

After its dwell ends, a partition presents one lane sum per cycle on ``corr_*``
(lanes 0 to ``N_LANES`` - 1 in order, ``corr_valid`` high), within 16 cycles of
the dwell start. ``corr_dwell``, ``corr_periods`` and ``corr_cell`` hold the
dwell number, the completed periods and the cell of the weights used. It then
writes the four history words, with priority over configuration accesses.

Weights, prefetch and table hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the active weights, and BIST keeps them. Each partition
holds the weights of the dwell in active flops and those of the
next pointing cell in shadow flops. A ``dwell_fetch`` pulse makes the partition
read the four words of ``dwell_cell`` from its phase table into the shadow
flops. When all four have been read, ``dwell_fetched`` rises and stays high until
the next ``dwell_fetch`` or the next swap. A dwell start with ``dwell_swap``
copies the shadow into the active flops between the last sample of the ending
dwell and the first sample of the new one, but only if ``dwell_fetched`` is high
in that partition. The top asserts ``dwell_swap`` only when all four partitions
have fetched the same cell. If ``dwell_run`` falls or ``bist_req`` rises while
such a start waits for its period end, the dwell is abandoned but the swap is
still made at that period end.

Firmware sets the table hold bit (``CTRL.HOLD``) before it rewrites a cell that
may be in use. While the bit is set the top starts no prefetch and asserts no
swap. A prefetch that has already started finishes first. ``STATUS.HOLD_ACTIVE``
reads 1 once the bit is set and no prefetch is in progress in any partition, and
firmware must wait for it before writing. When the bit is cleared, the top
fetches the pending cell again before it swaps, so no dwell ever runs with
weights from two cells or with a word that changed during its prefetch.

Tracking start
~~~~~~~~~~~~~~

Tracking starts when firmware sets ``CTRL.TRACK``. The top then loads the
filter's start state (angles, rates and biases 0, covariance diagonal from the
``P0_*`` registers, off-diagonal 0), fetches ``INIT_CELL`` and, once all four
partitions have it, issues dwell start number 0 with a swap. Until then the
partitions do not accumulate. The top raises ``dwell_run`` with that first
dwell start. Clearing ``CTRL.TRACK`` stops the dwell timer at once and drops
``dwell_run``, so the partitions abandon the dwell in progress with no report
and no history write. A report already under way when the bit clears is
still written to the history, and the top does not use it. An update that has
not finished when ``TRACK`` clears or BIST starts is abandoned. It writes no
record, releases no batch and changes no register. A batch released at a dwell
start just before the stop is still sent in full, and each partition still
makes that dwell start's swap at its next period end, so the combined beam and
``CELL`` follow the batch's cell.

Filter update
~~~~~~~~~~~~~

Once all four reports of dwell ``n`` have arrived, the top runs, in this order:
the two monopulse ratios, the prediction of both axes, the angle updates, the
rate updates, the pointing cell and steering batch, and the beam state and
inertial records. Both axes are updated within 1,000 cycles of the dwell's
last sample (the figure ``update_cycles`` of the workload run).

All filter quantities are signed 32-bit Q16.16 numbers. Two operations are
used, each computed exactly before its result is saturated::

    fma(a, b, c) = sat_32(c + rnd16(a * b))
    fms(a, b, c) = sat_32(c - rnd16(a * b))

Additions and subtractions of two values are saturated to 32 bits.

Monopulse ratio
~~~~~~~~~~~~~~~

The top adds the lane sums of the four partitions (42 bits each). For an axis
whose plus and minus lanes are ``P`` and ``M``::

    sum  = P + M          (complex)
    diff = P - M

The four components of ``sum`` and ``diff`` are shifted right together by the
smallest ``s`` (0 to 31) that brings all of them into the signed 16-bit range.
With the shifted values::

    num = diff_i * sum_i + diff_q * sum_q
    den = sum_i * sum_i + sum_q * sum_q       (unsigned)

If ``den`` is 0 or less than ``SIGMA_FLOOR``, the angle update of that axis is
skipped and ``SKIP_COUNT`` is incremented. Otherwise::

    ratio = sat_32(trunc(num * 2^16 / den))          (trunc rounds toward zero)
    z_angle = fma(ratio, SLOPE, 0)

where ``SLOPE`` is ``SLOPE_AZ`` or ``SLOPE_EL``. With 4 lanes both axes are
measured in every dwell. With 2 lanes only the axis of the dwell is measured.

Prediction
~~~~~~~~~~

Each axis has the state ``theta`` (angle), ``omega`` (rate) and ``bias`` (gyro
bias), and the covariance ``p00``, ``p01``, ``p02``, ``p11``, ``p12``, ``p22``.
``dt`` is the register ``DT``. The prediction runs in this order, every step
reading the values left by the steps before it::

    theta = fma(dt, omega, theta)
    a     = fma(dt, p11, p01)
    p00   = fma(dt, p01, p00)
    p00   = fma(dt, a, p00)
    p01   = a
    p02   = fma(dt, p12, p02)
    p00   = p00 + Q_THETA
    p11   = p11 + Q_OMEGA
    p22   = p22 + Q_BIAS

Angle update
~~~~~~~~~~~~

With ``z`` the axis's ``z_angle``::

    s   = p00 + R_ANGLE
    inv = recip(s)
    k0  = fma(p00, inv, 0)
    k1  = fma(p01, inv, 0)
    k2  = fma(p02, inv, 0)
    y   = z - theta
    theta = fma(k0, y, theta)
    omega = fma(k1, y, omega)
    bias  = fma(k2, y, bias)
    p11 = fms(k1, p01, p11)
    p12 = fms(k1, p02, p12)
    p22 = fms(k2, p02, p22)
    p00 = fms(k0, p00, p00)
    p01 = fms(k0, p01, p01)
    p02 = fms(k0, p02, p02)

``recip(s)`` is ``min(2^31 - 1, trunc(2^32 / s))`` for ``s`` > 0. If ``s`` is 0
or negative the update is skipped and ``SKIP_COUNT`` is incremented. The same
rule holds for the rate update.

Rate update
~~~~~~~~~~~

The rate update runs only when the inertial sample taken at the dwell's end is
new (see Inertial rate below). With ``z = nav_rate`` of the axis, sign-extended
from Q8.16 to Q16.16::

    h0  = p01 + p02
    h1  = p11 + p12
    h2  = p12 + p22
    s   = (h1 + h2) + R_RATE
    inv = recip(s)
    k0  = fma(h0, inv, 0)
    k1  = fma(h1, inv, 0)
    k2  = fma(h2, inv, 0)
    y   = z - (omega + bias)
    theta = fma(k0, y, theta)
    omega = fma(k1, y, omega)
    bias  = fma(k2, y, bias)
    p00 = fms(k0, h0, p00)
    p01 = fms(k0, h1, p01)
    p02 = fms(k0, h2, p02)
    p11 = fms(k1, h1, p11)
    p12 = fms(k1, h2, p12)
    p22 = fms(k2, h2, p22)

Axes are updated azimuth first, then elevation, and every quantity above is the
axis's own.

Pointing cell and steering
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the updates the pointing cell is::

    ia   = clamp((theta_az + 2^(CELL_SHIFT-1)) >>> CELL_SHIFT, -4, 3)
    ie   = clamp((theta_el + 2^(CELL_SHIFT-1)) >>> CELL_SHIFT, -4, 3)
    cell = 8 * (ie + 4) + (ia + 4)

A steering batch holds 16 commands, one per subarray ``m`` = 0 to 15, sent in
that order::

    steer_cmd = { m[3:0], cell[5:0], az_code[10:0], el_code[10:0] }
    az_code   = sat_11(theta_az >>> 12)
    el_code   = sat_11(theta_el >>> 12)

The cell and the codes are kept as the pending pointing. The top fetches the
pending cell, and the batch is released at the dwell start that swaps to that
cell, so the analog and digital pointing change at one boundary. The first
command of a batch is presented within four cycles of that dwell start. From the
release until ``SETTLE`` periods (``4 * SETTLE`` cycles) after the last command
is accepted, ``dwell_blank`` is 1 and the lanes ignore the samples. Each
release starts a new window, which replaces one still running, and ``SETTLE``
is read when the batch's last command is accepted. The combine path is not
blanked.

A new update while a pointing is pending replaces it, and its cell is fetched
instead. The top swaps only at a dwell start at which no command of the previous
batch is still waiting, so a slow serializer delays the swap by whole dwells
and weights never change ahead of the analog pointing. The pointing decided from
dwell ``n`` is normally used from dwell ``n + 2``.

Inertial rate
~~~~~~~~~~~~~

``mbt_nav`` takes a sample whenever ``nav_valid`` and ``nav_ready`` are both 1.
At each dwell start it captures the latest sample for the dwell that ends,
together with a new flag (a sample arrived since the previous capture) and its
age (dwell starts since that sample arrived, saturating at 7). A sample that
arrived during the ending dwell has age 0. Dwell start 0 of a run captures
nothing and is not counted in the age. Before the first sample after a core
reset the age reads 7. The rate update
of that dwell runs only when the flag is set, so each inertial sample enters at
most one rate update. Before the first sample after a core reset the captured
rates are 0 and the flag is clear.

Records
~~~~~~~

After the filter update of dwell ``n`` (or its skip), one record is written to
each top SRAM at address ``n mod 256``.

Beam state record (48 bits):

=========== ===============================================
Bits        Field
=========== ===============================================
[19:0]      ``theta_el[27:8]``
[39:20]     ``theta_az[27:8]``
[40]        azimuth angle updated
[41]        elevation angle updated
[42]        an angle update was skipped for low signal or a bad ``s``, or a rate update for a bad ``s``
[43]        dwell incomplete, no update
[44]        new inertial sample for the dwell, so the rate updates ran ([42] shows a skip)
[47:45]     inertial sample age in dwells
=========== ===============================================

Inertial record (48 bits): ``nav_rate_el`` in [23:0] and ``nav_rate_az`` in
[47:24], as captured for the dwell.

Register map
------------

Registers are 32 bits wide at word addresses from ``0x0000``. Reserved bits
read 0 and ignore writes. An access to an address that is neither a register
nor an SRAM window is answered with SLVERR and read data 0.

======= ================ ==== =========== ==========================================
Address Name             Type Reset       Description
======= ================ ==== =========== ==========================================
0x000   ID               RO   0x4D425401  block identifier
0x004   CTRL             RW   0           [0] TRACK, [1] HOLD
0x008   STATUS           RO   0           [0] TRACKING (1 from the TRACK start until tracking stops, the INIT_CELL fetch included), [1] HOLD_ACTIVE, [2] BIST_ACTIVE, [3] PENDING (a pointing waits for its swap)
0x00C   ERRORS           W1C  0           sticky: [0] combiner drop, [1] dwell incomplete, [2] index error (any partition), [3] steering batch replaced before release
0x010   DWELL_LEN        RW   1024        [14:0] periods per dwell, 1,024 to 16,384
0x014   SETTLE           RW   16          [15:0] periods blanked after a batch is accepted
0x018   HIST_SHIFT       RW   16          [4:0] history scaling shift
0x01C   SIGMA_FLOOR      RW   1           [31:0] unsigned floor of the normalized sum power
0x020   DT               RW   0x0000_0100 Q16.16
0x024   Q_THETA          RW   0x0000_0010 Q16.16
0x028   Q_OMEGA          RW   0x0000_0010 Q16.16
0x02C   Q_BIAS           RW   0x0000_0001 Q16.16
0x030   R_ANGLE          RW   0x0001_0000 Q16.16
0x034   R_RATE           RW   0x0001_0000 Q16.16
0x038   SLOPE_AZ         RW   0x0001_0000 Q16.16
0x03C   SLOPE_EL         RW   0x0001_0000 Q16.16
0x040   CELL_SHIFT       RW   16          [4:0], 1 to 31
0x044   INIT_CELL        RW   36          [5:0]
0x048   P0_THETA         RW   0x0001_0000 Q16.16
0x04C   P0_OMEGA         RW   0x0001_0000 Q16.16
0x050   P0_BIAS          RW   0x0001_0000 Q16.16
0x060   THETA_AZ         RO   0           filter state, Q16.16
0x064   OMEGA_AZ         RO   0
0x068   BIAS_AZ          RO   0
0x06C   THETA_EL         RO   0
0x070   OMEGA_EL         RO   0
0x074   BIAS_EL          RO   0
0x078   DWELL_NUM        RO   0           [7:0] number of the last dwell whose update finished
0x07C   SKIP_COUNT       RO   0           [15:0] skipped angle and rate updates, saturating
0x080   CELL             RO   0           [5:0] cell of the active weights
0x084   UPDATE_CYCLES    RO   0           [15:0] cycles of the last filter update, from the dwell's last sample
======= ================ ==== =========== ==========================================

A write of ``DWELL_LEN`` compares the whole 32-bit word, unsigned, and stores
the nearest limit when it lies outside 1,024 to 16,384. ``CELL_SHIFT`` takes
bits [4:0] of the write, and 0 there stores 1. The state registers read the filter state
as left by the last finished update. Writes to read-only registers are ignored
and answered OKAY.

SRAM windows
~~~~~~~~~~~~

Each SRAM word is seen as two 32-bit words, the low half at the lower address.

=============== ================================= ====== =====================================
Addresses       SRAM                              Access Notes
=============== ================================= ====== =====================================
0x1000 - 0x17FF phase table of partition 0        RW     word ``a`` at ``0x1000 + 8a``
0x1800 - 0x1FFF phase table of partition 1        RW
0x2000 - 0x27FF phase table of partition 2        RW
0x2800 - 0x2FFF phase table of partition 3        RW
0x4000 - 0x47FF history of partition 0            RO
0x4800 - 0x4FFF history of partition 1            RO
0x5000 - 0x57FF history of partition 2            RO
0x5800 - 0x5FFF history of partition 3            RO
0x6000 - 0x67FF beam state                        RO     bits [47:32] in the high half
0x6800 - 0x6FFF inertial                          RO     bits [47:32] in the high half
=============== ================================= ====== =====================================

A phase-table word is written whole. A write to a low half only stores the
data in one staging register of ``mbt_regs``. A write to a high half writes
``{wdata, staging}`` to the SRAM word in one access. The staging register is
shared by all four tables, so a low half must be followed by its own high half.
Every read fetches the word from the SRAM and returns the addressed half, so a
64-bit value read as two halves can come from two different states of the word.
A write to a read-only window is answered with SLVERR and changes nothing.

While BIST runs (``STATUS.BIST_ACTIVE``), every access to an SRAM window is
answered with SLVERR and read data 0. Register accesses work as usual.

AXI behaviour
~~~~~~~~~~~~~

The slave handles one transfer at a time. A write takes its address and data
together: ``s_axi_awready`` and ``s_axi_wready`` are raised in the same cycle
once both valids are high. If a read and a write are both waiting when the slave
is idle, the write is taken first, so a read and a write on one address in the
same cycle return the written value. The response comes after the access is
done in ``mbt_regs``: a register access takes 2 to 3 ``aclk`` cycles, a write
of ``HIST_SHIFT`` or of ``ERRORS`` with bit 2 set two more, because it goes on
to the partitions, and an SRAM access a few more. A response waits for its ready, and no new transfer is taken
until it has been accepted.

Configuration bus
-----------------

``mbt_regs`` reaches each partition over its own configuration port, through a
register slice beside the partition. A request is a one-cycle ``cfg_req`` with
``cfg_write``, ``cfg_space``, ``cfg_addr`` and ``cfg_wdata``. The partition
answers each request with one ``cfg_ack`` pulse, with ``cfg_rdata`` for a read,
after any wait for its SRAM. ``mbt_regs`` has at most one request outstanding.

================= ======= ======= ================================================
cfg_space         Address Access  Target
================= ======= ======= ================================================
0 (registers)     0       RW      ``hist_shift`` [4:0]
0                 1       W       clears the partition's index error
1 (phase table)   0-255   RW      phase-table word
2 (history)       0-255   R       history word
================= ======= ======= ================================================

``DWELL_LEN``-like settings of the partition (only ``hist_shift`` today) are
written to all four partitions in the same cycle. The partition's SRAM port is
shared as follows, highest priority first: history writes at a dwell end, the
prefetch, configuration accesses. A configuration access waits at most for the
four history writes and the four prefetch reads. While ``bist_req`` is high a
configuration access to an SRAM is acknowledged at once with read data 0 and
no effect, and ``mbt_regs`` answers it with SLVERR.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a reset synchronizer. The other two domains keep running.

======== ====================================================================
Reset    What it does
======== ====================================================================
rst_n    Clears the core: partitions, combiner, dwell control, filter,
         steering, inertial capture, register file, BIST controller. The
         partitions leave reset one ``clk`` cycle after the rest of the
         core, from a release register of their own. From the first
         ``aclk`` edge after it falls until a few cycles after it rises, the
         AXI slave raises no ready output, so it offers no new transfer. A
         transfer offered before the fall can still complete at that edge. A
         transfer the slave accepted before the reset is answered by the
         slave itself with SLVERR (read data 0) within 8 ``aclk`` cycles of
         the reset's assertion. While it is low and for a few cycles after,
         ``nav_ready`` is 0, ``valid`` on the sample ports is ignored, and
         ``beam_valid`` and ``steer_valid`` are 0. SRAM contents are kept.
aresetn  Clears the AXI slave only. The register file and the tracker keep
         their state. A transfer in progress is lost, and its late answer from
         ``mbt_regs`` is dropped. After the reset the slave keeps its ready
         outputs 0 until ``mbt_regs`` is idle.
trst_n   Clears the TAP (IDCODE selected, Test-Logic-Reset). A BIST run
         that has started goes on, and its result can be read after the TAP
         is back.
======== ====================================================================

While a reset is asserted, these outputs of its domain are 0: ``beam_*``,
``steer_valid``, ``nav_ready`` and ``scan_out`` for ``rst_n``, every ``s_axi_*``
output for ``aresetn``, and ``tdo`` and ``tdo_en`` for ``trst_n``. The outputs
stay 0 after the reset until the logic behind them drives a new value.

Request and acknowledge between the AXI slave and ``mbt_regs`` are toggles. After
either side leaves reset, and until both sides are out of reset, each side
copies the other's toggle into its last-seen value without acting on it, so a
reset of one side alone creates no false request and repeats no old one. The
registers that drive this crossing are reset synchronously from a synchronized
copy of their own domain's reset, so their outputs change only on clock edges.

The first access in the first ``aclk`` cycle after either reset ends is
accepted as soon as the slave's ready outputs rise, and is handled normally.

Memory BIST
-----------

BIST is started and read through the TAP. A start stops tracking a few ``clk``
cycles after the rising ``tck`` edge that leaves Update-DR, but no sooner than
32 ``clk`` cycles after the status toggle last moved (after a core reset, the
move that announces the cleared word), so a dwell start can still fall in
between: the
dwell in progress is abandoned with no report, the partitions stop accumulating,
each SRAM's owner stops issuing requests and waits for those in flight, and
each SRAM's ``A_BIST_EN`` rises only after a cycle with no access. BIST then runs
March C- on all ten SRAMs at ``clk`` speed with a background of 0:

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

A report under way on ``corr_*`` when ``bist_req`` rises stops where it is,
and its history words are not written. The combine path runs on with the
active weights while BIST runs.

After a passing run every word is 0. ``CTRL.TRACK`` is cleared, and tracking stays off
until firmware reloads the phase tables and sets it again. The run does not
wait for samples, so it also works when the sample source has stopped.

SRAM numbers are 0 to 7 for the partitions (``2k`` phase table, ``2k + 1``
history of partition ``k``), 8 beam state and 9 inertial.

TAP
~~~

The instruction register is 4 bits and loads IDCODE in Test-Logic-Reset.
Capture-IR loads ``0001``.

=========== ============ ======= ============================================
Instruction Code         Length  Data register
=========== ============ ======= ============================================
IDCODE      0001         32      ``0x1000_A001``
BIST_CTRL   1000         1       Update-DR with 1 starts a BIST run
BIST_STATUS 1001         32      captured in Capture-DR, see below
BYPASS      1111, others 1
=========== ============ ======= ============================================

BIST_STATUS:

=========== ==========================================================
Bits        Field
=========== ==========================================================
[0]         done: the last run finished
[1]         running
[11:2]      fail, one bit per SRAM number
[15:12]     SRAM number of the first failure
[23:16]     address of the first failure
[31:24]     0
=========== ==========================================================

The first failure is that of the lowest SRAM number whose fail bit is set,
and its address is the first address at which that SRAM's march failed. A
start while a run is in progress is ignored. ``done`` stays set until the
next start.

Status capture
~~~~~~~~~~~~~~

The TAP holds its own copy of the status word and loads it into the data
register at Capture-DR. The core announces each change of the word (a start,
the end of a run, the cleared word after ``rst_n``) by moving a status toggle,
and the TAP takes the word two to three ``tck`` cycles after the move, or four
when the move meets the first synchronizer stage's setup window. The figures
below hold for ``tck`` up to 25 MHz with ``clk`` at 133 MHz.

The TAP returns the toggle level at its last capture to the core, through a
two-stage synchronizer in ``clk``. The core owes each change of the word
until it can move the toggle, and moves it, one ``clk`` cycle after the
change at the earliest, only when that level matches it. At most one move is
therefore outstanding, and the last move always follows the last change of
the word, also while ``tck`` is stopped. Each move also restarts the 32-cycle
gap, so the word stays put while the TAP takes it.

=================== ===========================================================
Case                Word in the TAP
=================== ===========================================================
``tck`` running     taken two to four ``tck`` cycles after each move
``tck`` stopped     the latest word, taken by the third rising edge after the restart, and again after the owed move
``trst_n`` pulsed   the current word, taken on the third rising edge after the TAP leaves reset
``rst_n`` pulsed    while ``rst_n`` is low, the word from before the reset can stay; the cleared word is announced about 34 ``clk`` cycles after release, once the TAP has taken the previous move
start during a run  no change, because the core ignores a start outside its idle state
=================== ===========================================================

A Capture-DR of BIST_STATUS returns the finished run's word when
its capturing edge (the rising edge that leaves Capture-DR) is the eighth
rising edge of ``tck`` after ``tck`` restarts, or later. Spend five cycles in
Run-Test/Idle after the restart before you walk to Capture-DR. In the common
case the word is there by the fourth edge: the first three edges carry the
toggle through the synchronizer and into the TAP's copy, and the run of
the testbench (``test=bist_tck_stopped``, and the same step at the end of
``test=bist_stopped``) reads it on the fourth. The eighth edge covers the one
case in which the first capture can fall on a change of the word. If ``tck``
stops before the TAP has acted on a move and restarts within a few ``clk``
cycles of the end of a run, that capture can take a mix of the old and new
words. The TAP's acknowledge then lets the owed move through, and the copy is
taken again on the sixth or seventh edge. This case is not simulated.

After a start, the start's move reaches the TAP's copy about 11 edges after
the Update-DR at worst (an owed move released just before it restarts the
32-cycle gap), while changing the instruction to BIST_STATUS puts the next
Capture-DR on about the 16th edge. The margin is about four edges at 25 MHz.

A ``trst_n`` pulse resets the TAP's returned level to 0, which the core can
take as an acknowledge of a move the TAP never took. Nothing is lost, because
the TAP takes the current word three edges after it leaves reset.

Meeting requests
----------------

================================================================================================== ===============================================
Case                                                                                               Outcome
================================================================================================== ===============================================
AXI read and write on one address at once                                                          The write goes first; the read returns the new value.
Phase-table write during a prefetch, no hold                                                       Each prefetch read returns the word whole, as it was either before or after the write. The order is free, so the cell can be a mix of old and new words, and firmware must use the hold bit to avoid it.
Phase-table write during a prefetch, hold                                                          The prefetch that had started finishes before ``HOLD_ACTIVE`` rises. The cell is fetched again after the hold is cleared, so the swap uses only the new words.
Firmware history read at a dwell end                                                               The four history writes go first; the read waits at most 8 cycles and returns the word as written by the dwell end if it addresses that word.
Steering batch held back, next update                                                              The new pointing replaces the pending one. The swap waits until the previous batch has been accepted, and ``ERRORS[3]`` is set if a pending pointing was replaced.
New inertial sample during an update                                                               The update uses the sample captured at the dwell's end. The new one is captured at the next dwell start with its flag set.
BIST start during a dwell                                                                          The dwell is abandoned with no report, see Memory BIST.
Core reset in mid-traffic                                                                          See Resets. Accepted transfers end in SLVERR.
AXI reset in mid-read                                                                              The read is lost, its late answer dropped.
TAP reset during BIST                                                                              The run goes on.
Access in the first cycle after a reset                                                            Accepted when ready rises, handled normally.
Error event and the W1C write that clears its ``ERRORS`` bit, or the partition's index-error clear The order is free: the bit can read set or clear afterwards.
Parameter write during a filter update                                                             The filter, the ratio and the pointing read ``DT``, ``Q_*``, ``R_*``, ``SLOPE_*``, ``SIGMA_FLOOR`` and ``CELL_SHIFT`` as they run, and the partitions read ``HIST_SHIFT`` at each dwell end, so the write can take effect at any step. Write them between updates. ``INIT_CELL`` is read when the TRACK start is taken.
================================================================================================== ===============================================
