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
