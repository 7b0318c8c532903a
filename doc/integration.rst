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
