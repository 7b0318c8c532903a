Sign-off ECO of the top
=======================

Runs top-eco-1 to top-eco-3 took the routed top of top-route-10 through the
new ECO stage (``make eco``), which reads the sign-off parasitics of that
layout. The sign-off figures come from runs of the sign-off command with
slack, electrical, clocks, routing and antenna on a copy of the top's
configuration whose files name the ECO layout.

Runs
----

============ ============================================================
Run          Change
============ ============================================================
top-eco-1    every switching port buffered in its nearest row, the core
             reset copy buffered at its flop, capacitance repaired 3%
             inside the limit, setup 50 ps beyond zero, hold padded
top-eco-2    ports without a row within 100 um left bare, capacitance
             10% inside the limit, hold repaired only where it misses
top-eco-3    capacitance 25% inside the limit, setup 100 ps beyond zero,
             setup repair allowed 20% of area for 1% of the period
============ ============================================================

top-eco-1 placed the buffers of the west sample ports in the strip east of
the partition column, 1,470 um from the ports. The flow's extraction then
read -0.511 ns of setup at ``u_part1/smp_i[1]``, so that run was not signed
off. Its log also showed 548 hold buffers that padded ends which met hold,
which is why top-eco-2 repairs only the ends that miss.

The sign-off run of top-eco-2 was stopped once its timing of the functional
mode was written, because top-eco-3 had replaced the layout that it read.

Results
-------

Setup is the functional mode at slow_1p08V_125C. top-route-10 is the sign-off
run on ``build/signoff/mbt_top``.

============ ========== ========== ========= ============ ============ ===========
Run          Setup      TNS        Misses    Capacitance  Bare ports   Flow WNS
============ ========== ========== ========= ============ ============ ===========
top-route-10 -0.223 ns  -2.949 ns  39        6 pins       135          +0.004 ns
top-eco-1    not run                                      0            -0.511 ns
top-eco-2    -0.106 ns  -0.712 ns  23        1 pin        not read     +0.028 ns
top-eco-3    -0.075 ns  -0.812 ns  24        1 pin        124 by flow  +0.050 ns
============ ========== ========== ========= ============ ============ ===========

Report lines of top-eco-3
-------------------------

The sign-off run of top-eco-3 had passed antenna and written the timing of
the functional mode when this record was written. Its electrical, clocks and
routing results were not read. Lines from its reports of the functional mode
at slow_1p08V_125C::

    setup -0.075143 u_part1/rst_n from u_core_reset.stage2$_DFF_PN0_/Q
    setup -0.067296 u_part0/rst_n from u_core_reset.stage2$_DFF_PN0_/Q
    setup -0.066167 u_monopulse.accumulator[58]$_DFFE_PP0P_/D from u_regs.slope_el[5]$_DFFE_PP0P_/Q
    rebuffer1932/X    300.000000  382.264923  -82.264900 (VIOLATED)

Worst hold in the functional mode is +0.112 ns at fast_1p32V_m40C, and the
shift mode meets setup at slow_1p08V_125C with 3.420 ns to spare. The
router left no marker in the ECO stage.

What is left
------------

- The 124 sample inputs on the west edge stay without a buffer, because no
  row lies within 1,470 um of them. That needs a new floorplan of the top.
- The partitions' reset pins ``u_part0/rst_n`` and ``u_part1/rst_n`` and the
  monopulse accumulator behind ``u_regs.slope_el[5]`` still miss setup. The
  register read path to ``ack_rdata`` and the path from
  ``u_core_reset.stage3`` now meet it.
- Each pass moves the capacitance miss to another long net, because the
  repair sees estimated routes. top-eco-3 leaves ``rebuffer1932/X`` at
  382.3 fF against 300 fF.
- Every ECO starts again from 5_2_eco with the parasitics of top-route-10, so
  a second pass on the sign-off parasitics of the ECO layout is not possible
  yet.

top-eco-4 on top-route-17
-------------------------

top-eco-4 ran the same stage, with the settings of top-eco-3, on the routed
top of top-route-17 (commit f2f2df6). Its parasitics came from the sign-off
command's extraction of top-route-17 in a run with slack and electrical only
(top-par-17, commit fc86728), which read the same two misses as
top-timing-17: setup -0.044 ns on ``u_regs.ack_rdata[6]`` in the functional
and BIST modes, and ``max_cap23240/X`` at 322.6 fF against 300 fF.

From the stage's log (``6_eco.log``):

- 28 ports buffered in their nearest rows (20 ``nav_rate_*`` and
  ``nav_ready`` on the north edge, 7 ``s_axi_wdata`` on the south edge,
  ``steer_ready`` on the east edge); no port was left bare;
- capacitance repair resized 7 cells, setup repair 11, hold repair 1;
- 131 touched nets rerouted, with 0 router markers and 0 antenna
  violations after two repair rounds;
- the flow's timing of the result: setup +0.138 ns, hold +0.122 ns, cell
  area 757,124 um2, 164,938 instances.

The sign-off command then judged slack and electrical on the ECO layout
(top-eco4-timing, with ``-D layout=6_eco``, commit f2f2df6): setup +0.051 ns
at slow_1p08V_125C, hold +0.107 ns, and no capacitance miss. Both pending
rows of top-route-17 were then removed, because the command fails a pending
row under which nothing fails. Its report lines::

    FAIL  electrical   28 of 29 items passed, 281 s
            fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  slack        69 of 70 items passed, 282 s
            fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    figures: period_ns=7.518 setup_slack_ns=0.050695 hold_slack_ns=0.10661
