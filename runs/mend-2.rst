AXI ready outputs held to aclk edges: top layout, sign-off and release (mend-2)
===============================================================================

Release 2.1 cleared the AXI slave's ready outputs asynchronously from the core reset. A master that sees the
pins through part of the 7.5 ns output delay could then take a transfer at the ``aclk`` edge after ``rst_n``
fell while the slave's own registers saw the ready outputs already at 0, so the slave never answered and the
master waited for ever. The ready registers now take only ``aresetn``, and the core reset closes the offer as
data, so no ready output rises at an ``aclk`` edge at which ``rst_n`` is low and an offer made before the fall
completes at the next edge and is answered with SLVERR (commit fde77f9). The change is inside the top, so only
the top was laid out again. The partition's layout and RTL are those of mend-1.

Tests before and after
----------------------

============================ ==================================================== ======================================
Test                         Release 2.1's AXI slave (commit 0ad9216)             Mended slave
============================ ==================================================== ======================================
``reset_axi_taken``          first case fails: write taken at the ``aclk`` edge   10 of 10 cases pass, each answered at
                             3.8 ns after the fall, no answer within 8 ``aclk``   the second ``aclk`` edge after the
                             cycles                                               fall
``reset_axi_ready``          write with the valids two cycles ahead fails: the    pass
                             ready outputs change 1.00 ns after an ``aclk`` edge
sync_reset, reset domains    FAIL: ``s_axi_awready``, ``s_axi_wready`` and        PASS: 6,041 ``clk``, 96 ``aclk`` and
                             ``s_axi_arready`` (``aclk``) reset from ``rst_n``    78 ``tck`` registers, 0 reset from
                             and ``u_core_reset.stage2``                          another domain
============================ ==================================================== ======================================

``reset_axi_taken`` is a new step after ``reset_axi_ready`` in the ``reset_core`` run (the sign-off command
takes twelve runs at most). ``rst_n`` falls 3.8 to 4.9 ns before the ``aclk`` edge that follows the rise of the
ready outputs, and the bench's master takes the pins as they were 5 ns before each edge. bench-taken-1, ``make
sim-verilator`` on the RTL of fde77f9 and the bench of 752357b, passed all thirteen entries in 23.4 s, and
``test=reset_core`` passed in the four-state simulator. A copy of the mended slave whose offer ignores ``rst_n``
fails the new rule of ``reset_axi_ready`` (a ready output rising at an ``aclk`` edge with ``rst_n`` low). The
sync_reset check now keeps every asynchronous reset within its clock's domain (commit 0ad9216). Its figures
before the mend come from the Release 2.1 netlists (sync-reset-2), where only the three ready registers failed.

Layout
------

mend-2 is ``make top`` and the sign-off ECO stage at 8 threads on the compact plan with its 660 um strip:

========== ========== ========== ========== =========== ================================================
Stage      Setup      Hold       Router     Rows used   Note
========== ========== ========== ========== =========== ================================================
3_2_repair +0.075 ns  +0.100 ns  -          36.7%       after the tree and repair
4_1_grt    -0.157 ns  +0.100 ns  -          -           passes, 3.5% of the die above 100%, worst 132%
                                                        at (2,103, 1,660) um
5_2_eco    +0.188 ns  +0.112 ns  0          38.8%       routed, ECO passes on extracted wires
final      +0.173 ns  +0.112 ns  0          38.8%       filled
6_eco      +0.211 ns  +0.112 ns  0          38.8%       sign-off ECO stage on the sign-off extraction
========== ========== ========== ========== =========== ================================================

At global route the worst path ran from ``u_regs.op_write`` to ``u_regs.ack_rdata[31]`` (-0.157 ns), through a
buffer driving 0.355 pF; the routed layout met timing on it. The sign-off ECO stage read +0.126 ns on the
sign-off extraction, moved the four monopulse state flops up the clock tree as before, and rerouted 272 nets
with no router marker. Synthesis gave 30,711 cells. The pin placer put the east, north and south groups in
other places along their edges than in mend-1 (``rst_n`` and ``clk`` now below ``steer_*``); the integration
notes give the new positions. The die, the taps and the partition are unchanged.

The new data path from the core reset into the ready registers is a ``clk`` to ``aclk`` path through the core
reset's buffer tree. signoff's timing group on the mend-2 top (top-mend2-timing) passed all eight checks, with
setup +0.127 ns and hold +0.111 ns.

Sign-off
--------

part-signoff-9 and top-signoff-9 are ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at commit
6e26460. The partition's run took 37 min, beside the top's extraction, and the top's about 70 min, with the
views and the own checks beside it::

    PASS  mutants      2 of 2 items passed, 1882 s
    PASS  drc          3 of 3 items passed, 2178 s
    SIGNOFF PASS mbt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        72 of 72 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 3266 s
    PASS  mutants      2 of 2 items passed, 3325 s
    PASS  drc          3 of 3 items passed, 4213 s
    SIGNOFF PASS mbt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's figures equal those of part-signoff-8: setup +0.831 ns, hold +0.135 ns, IR 0.096%, 29.6 mW,
mutants 27 of 30 and 19 of 20 with the same four survivors. The top read setup +0.127 ns (func and bist, slow
corner, ``u_kalman.index[2]`` to ``u_kalman.u_mac.c_reg[26]``) and hold +0.111 ns, IR 0.800% on VSS and 0.765%
on VDD at 1 x peak, 154.1 mW, 29,081 logic cells (30,705 synthesized), and the same five mutant survivors as
top-signoff-8, 27 of 30 and 18 of 20. The record was committed as 1b4a40f.

============================== ===================== =====================
Figure                         top-signoff-8         top-signoff-9
============================== ===================== =====================
Setup                          +0.090 ns             +0.127 ns
Hold                           +0.110 ns             +0.111 ns
IR at 1 x peak (worst rail)    0.817%                0.800%
Power in the peak window       153.7 mW              154.1 mW
Synthesized cells              30,294                30,705
Wire length                    5.43 m                5.66 m
============================== ===================== =====================

The view checks (views-5) passed: the partition's models within -0.035/+0.032 ns of flat timing, the top's within
-0.040/+0.029 ns. Every own check passed (mend-2-checks, ``runs/mend-2-checks.txt``): flat timing setup
+0.211 ns and hold +0.084 ns, flat IR 13.47 mV on VSS at 1.25 x peak (an estimate at the typical corner), spares
within 106.3 um at the top, and sync_reset with no register reset from another domain at either level. CI ci-11,
a fresh clone of 6e26460 with no home folder, passed all seven steps in about 42 min.

Release runs
------------

part-release-4 and top-release-3 are ``make release SIGNOFF_JOBS=6`` at commit 1b4a40f on the same layouts, the
partition first::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mbt_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3417 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mbt_top: 31 passed; not applicable: frozen, rebuilt, faults

part-release-4 took about 25 min and top-release-3 about 80 min; the top's figures equal those of top-signoff-9.

Not checked
-----------

- The kit's extra DRC rules, left out of the top's whole runs as in every release. They ran clean on the
  partition in part-signoff-9.
- The bench's reset steps run at ``aclk`` phase 0 only, and at the fall times and reset lengths given above.
  Zero-delay runs cannot show a ready register left metastable by a fall of ``rst_n`` inside its setup and hold
  window; the RTL gives its output the rest of the ``aclk`` cycle to settle.
- Two hazards of the same kind were found by reading and are neither mended nor tested. A core reset clears the
  BIST status word at once while the TAP, which ``rst_n`` does not reset, can have a capture pending, so a clear
  on that capture's ``tck`` edge can give a torn word, as the review's hazard E3 describes for a publish.
  ``aresetn`` still clears the ready outputs at once, as the interface requires, and a fall inside the window
  of an ``aclk`` edge that takes a transfer can leave the request registers, which take its synchronous copy,
  unsettled; AXI resets the master with it.
- The four-state simulator ran only ``test=reset_core`` of the new bench.
