Last RTL changes before freeze
==============================

Three changes to the top's RTL came from the sign-off runs of the routed top.
All keep the register file's behaviour and the filter's arithmetic as the
interface specification gives them, and all twelve bench runs pass on the
changed RTL (update after a dwell 417 cycles, latency 9, interval 4).

Partition reset release
-----------------------

Cause, from the sign-off run of top-eco-3 (functional mode, slow corner)::

    setup -0.075143 u_part1/rst_n from u_core_reset.stage2$_DFF_PN0_/Q
    setup -0.067296 u_part0/rst_n from u_core_reset.stage2$_DFF_PN0_/Q

The core reset synchronizer stands in the strip east of the partition column,
and its output ran to all four partitions' ``rst_n`` pins. The partition's
timing view gives that pin the delay of its own reset tree, so the wire of up
to 1.5 mm across the column left too little of the cycle.

Fix: each partition takes its reset from a release register of its own
(``g_part_reset[k]``), cleared asynchronously by the core reset and released
one ``clk`` cycle after it. The placer sets it beside the partition's pin, so
the long wire ends at a plain register. In scan test the pin's reset passes
straight through, as at the synchronizers. The partitions now leave reset one
cycle after the rest of the core, which the interface specification's
resets section states.

Slope copy beside the monopulse multiplier
------------------------------------------

Cause, from the same run::

    setup -0.066167 u_monopulse.accumulator[58]$_DFFE_PP0P_/D from u_regs.slope_el[5]$_DFFE_PP0P_/Q

The slope registers stand with the register file, whose read mux pulls them
towards the AXI side, and the path ran from them through the axis select and
the 17 x 17 multiplier into the 64-bit accumulator.

Fix: ``mbt_monopulse`` registers the selected slope every cycle. The axis is
chosen at least eight cycles before the first scale state, and the slope
registers only change by a register write, so the copy holds the value that
the scale steps would have read. A write that lands in the cycle before a
scale step takes effect one step later than before, which the specification
does not fix in either case.

Register read stage
-------------------

Cause, from the sign-off run of top-route-10 and the flow's global route of
top-route-13 (functional mode, slow corner)::

    fail setup/func/slow_1p08V_125C: -0.22258 ns (at least 0), u_core_reset.stage3$_DFF_P_/Q
            to u_regs.ack_rdata[23]$_DFFE_PP_/D; 39 of 13030 endpoints miss
    u_regs.op_addr[2]$_DFFE_PP0P_ to u_regs.ack_rdata[11]$_DFFE_PP_   -0.411 slack (VIOLATED)

The sign-off run of top-route-12, on the RTL with the first two changes, read
the same path again::

    fail setup/func/slow_1p08V_125C: -0.28276 ns (at least 0), u_regs.op_addr[12]$_DFFE_PP0P_/Q
            to u_regs.ack_rdata[14]$_DFFE_PP_/D; 13 of 13104 endpoints miss

The read multiplexer of ``mbt_regs`` gathers 31 registers from the whole
strip, among them the filter's state next to the filter, and its result went
through the answer logic into ``ack_rdata`` in the same cycle. The path had
four repair inverters in a row to carry the result back across the strip.

Fix: a register read now takes a ``READ`` state after ``EXECUTE``. The
multiplexer's result is registered in ``read_data`` at the end of
``EXECUTE``, and the answer is formed from it in ``READ``. A register read is
answered one ``clk`` cycle later than before. Writes, unmapped addresses and
the SRAM windows keep their timing. The interface specification gives no
response time for a register access, and the twelve bench runs pass in
Verilator and in the four-state simulator.

Result
------

Sign-off of the functional, shift and BIST modes on top-route-11 (slack,
electrical and clocks only) met setup and hold at every corner; the run is
recorded in ``runs/top-route-11.rst``.
