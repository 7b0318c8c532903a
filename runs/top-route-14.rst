Top routes 11 to 14: port buffer rows, margins and the last RTL changes
======================================================================

These runs took the top from the ECO-dependent layout of top-route-10 to one
that the flow closes by itself. Each was laid out from synthesis with 8
threads in ``build/flow5`` and judged by the sign-off command's slack,
electrical and clocks checks (and antenna on top-route-14), with the
partition's views of part-route-5.

part-route-5 is part-route-4 with spare clusters in every tile of the grid
that holds rows, rather than only in tiles that held cells at placement. Its
farthest cell from a spare fell from 191.8 um to 102.5 um, and the top's from
297.1 um to 102.4 um (``make check-spares CHECK_STAGE=final``). The cells
beyond reach had been antenna diodes and repair buffers in tiles that were
empty at placement.

Changes
-------

============ =================================================================
Run          Change
============ =================================================================
top-route-11 rows 36 um wide west of the partition column for the sample
             ports' buffers, fed by a TopMetal1 pair of their own; port
             buffers kept on the inputs that feed only partitions; setup
             repaired 0.2 ns and capacitance 20% inside the limit; RTL with
             the partition reset release and the slope copy
top-route-12 outputs driven straight from a partition pin buffered; slew
             repaired 20% inside the limit
top-route-13 RTL with the register read stage
top-route-14 the top's TopMetal1 stripes on the partitions' centre lines; core
             widened until the last stripe ends 2 um inside the east edge;
             capacitance repaired 35% inside the limit
============ =================================================================

Results
-------

Setup at slow_1p08V_125C and hold at fast_1p32V_m40C, functional mode.

============ ========== ========== ============================================
Run          Flow WNS   Sign-off   Sign-off misses
                        setup
============ ========== ========== ============================================
top-route-10 +0.004 ns  -0.223 ns  39 setup endpoints, 6 capacitance pins,
                                   135 bare ports
top-route-11 +0.192 ns  +0.087 ns  1 slew pin, 4 bare scan outputs
top-route-12 +0.113 ns  -0.283 ns  13 setup endpoints, 5 capacitance pins
top-route-13 stopped               8 router shorts at the east pins
top-route-14 +0.285 ns  +0.334 ns  none (hold +0.107 ns)
============ ========== ========== ============================================

top-route-11 passed setup, with its worst path on the register read path::

    0.086655  u_regs.ack_rdata[22]$_DFFE_PP_/D  from u_regs.op_addr[12]$_DFFE_PP0P_/Q
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_combiner.column_q[93]$_DFF_P_/D 2.645 ns (at most 2.507)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...

The slew miss is the wire from ``u_part3/psum_q[18]`` to the combiner at
mid-height, and the four scan outputs are driven straight from the
partitions' pins, which port buffering leaves out. top-route-12 buffered those
outputs and repaired slew with a margin, but the changed placement put the
register read path back at -0.283 ns, which led to the read stage in the RTL
(``runs/rtl-changes.rst``), and five repair buffers read 321.9 fF against
300 fF::

    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst max_cap20184/X 321.9 fF (at most 300)

The flow repairs capacitance on routed wires before metal fill, whose
coupling sign-off counts, so the margin went from 20% to 35%.

top-route-13 stopped in the flow's ECO stage, whose extraction refuses a
layout with shorts::

    violation type: Short  srcs: net:clk net:VDD  bbox = (2212.2400, 1568.7990) - (2212.7000, 1568.8010) on Layer Metal3

The last 10 um TopMetal1 stripe had its centre 1.1 um inside the core's east
edge, so its via stack reached the die edge under the east pins. The same
reading showed that the grid's offset sets a stripe's centre line, so every
top stripe had stood 5 um west of the partition pin it joins. top-route-14
fixed both.

top-route-14
------------

The sign-off run ``build/so/top14`` (slack, electrical, clocks, IR, routing and
antenna on a copy in ``build/r14``)::

    PASS  antenna      1 of 1 items passed, 125 s
    FAIL  electrical   28 of 30 items passed, 444 s
            fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    FAIL  slack        69 of 70 items passed, 444 s
            fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

Worst slack in each mode, from its timing tables:

====== ================= ================= ==============================================
Mode   Setup, slow       Hold, fast        Worst setup endpoint
====== ================= ================= ==============================================
func   +0.334 ns         +0.107 ns         ``u_dwell_ctrl.g_total[0].g_lane.total_q[31]``
shift  +3.418 ns         +0.107 ns         ``tdo_en``
bist   +0.334 ns         +0.107 ns         as func
====== ================= ================= ==============================================

The flow's own figures after fill: setup +0.285 ns, hold +0.111 ns, no router
marker, 745,718 um² of cells, 164,835 instances with fill. Global route left
2,789 gcell edges over the adjusted capacity, all with free tracks.
The project's checks on these finals: spares reach 102.4 um (top) and 102.5 um
(partition), decap 95.8% and 92.7%, partition utilization 51.9%, layers pass.
The IR, routing and clocks results of ``build/so/top14`` were not read when
this record was written; the whole run from a clean checkout follows.
