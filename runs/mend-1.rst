Four design faults mended: layout, sign-off and release (mend-1)
=================================================================

The RTL of Release 2.0 had four faults: a steering batch released just before tracking stopped went out without
its swap, an angle update skipped for a bad ``s`` was recorded as made, the AXI slave could take a transfer about
30 ns into a core reset, and the registers at the SRAM pins had asynchronous clears, so a core reset inside a
macro's setup and hold window could write another word. The mends change both levels, so both were laid out
anew from the committed RTL, which now holds ECO 1 as well. The commits give each fault's cause and mend.

Tests before and after
----------------------

============================ ==================================================== ======================================
Test                         RTL before the mend (commit 835a41b)                 Mended RTL
============================ ==================================================== ======================================
``stop_swap``                9 of 14 cases fail: the beam stays on cell 36 after  14 of 14 pass
                             the batch for cell 37 is accepted
``angle_skip``               record of dwell 0 reads [42:40] = 111, 100 is due    pass
``reset_axi_ready``          write taken at the ``aclk`` edge 29.1 ns into        pass
                             ``rst_n``
sync_reset on the netlists   FAIL: 47 partition and 31 top registers with an      PASS: 560 and 432 SRAM input pins,
                             asynchronous reset drive SRAM inputs                 0 registers with one
============================ ==================================================== ======================================

The three bench runs are steps that follow ``reset_core``, ``reset_tap`` and ``bist_tracking`` (the sign-off
command takes twelve runs at most). bench-mend-1, ``make -f tests/tests.mk sim-verilator`` on the sources of
commit cc7661b, passed all thirteen entries in 14.1 s. The sync_reset figures are from the netlists that synthesis
made from the RTL before the mend (a clone of 7c77e5f) and from the mended RTL.

Partition
---------

The mends add 1,014 um2 of synthesized cells (392,337 against 391,323 um2 with scan flops), which at the
partition's 52% target gave a core of 3,025 sites and an outline of 1,460.0 x 737.54 um, 1,076,808 um2, over the
goal of 1,074,400 um2. The target is now 0.522, so the core has 3,015 sites and the outline is 1,455.2 x
737.54 um, 1,073,268 um2. The partition's place_pins then put its pins in other places along its edges than in
Release 1.0 (the ``corr_i`` pins from 121 to 381 um up the east edge instead of 221 to 403 um).

Top floorplan at global route
-----------------------------

Each trial ran from the same partition to global route in a folder of its own, 5 or 6 threads, the compact plan
with the strip given by ``COMPACT_STRIP``, except the last, which ran the plan of Release 1.0:

=========== ========== ======================== =============================================================
Trial       Strip      Global route             Note
=========== ========== ======================== =============================================================
mend-g560a  560 um     GRT-0116, 8.7% above     the partition of 3,025 sites; 2,071 gcell edges short of
                       100%                     tracks, worst 201% at the partitions' east edge
mend-g560   560 um     GRT-0116, 9.1% above     2,073 nets across 1,842 tracks north of y 2,099 um
mend-g580   580 um     GRT-0116, 7.8% above     2,159 nets across 1,924 tracks there
mend-g600   600 um     GRT-0116, 6.5% above     2,153 nets across 1,959 tracks there
mend-g660   660 um     passes, 4.0% above       15 edges short, worst 145%; setup -0.033 ns after repair
mend-grel   686.1 um   passes, 3.6% above       Release 1.0's plan, 252 edges short; setup -0.081 ns
=========== ========== ======================== =============================================================

Release 2.0's own netlist passed global route at 560 um on this machine (a clone of 7c77e5f, ``make
compact-grt``), 6.9% above 100% and no edge short, so the tools did not change. The cut count
(``scripts/cut_count.py`` on the repaired placements) shows the mended top placing more wire across the middle
cut: 1,827 nets between ``u_part1`` and ``u_part2`` at 560 um against Release 2.0's worst 1,756, and 3,633 mm of
vertical span against 3,419 mm, and 215 nets between the dwell control unit and the register file across the
middle cut (89 in Release 2.0). At 660 um the worst cut
carries 1,825 nets, 59% of its 3,090 free tracks. The strip is 660 um (commit 7f3a9cf): a die of 2,185.76 x
3,043.34 um, 6,652,011 um2, within the outline limit of 6,734,000 um2, 5.0% over Release 2.0's die and 1.2%
under Release 1.0's.

Layout
------

mend-1 is ``make part``, ``make top`` and the sign-off ECO stage at 8 threads (the ECO of commit 1c1d01d):

========== ========== ========== ========== =========== ================================================
Stage      Setup      Hold       Router     Rows used   Note
========== ========== ========== ========== =========== ================================================
part final +0.786 ns  +0.136 ns  0          -           partition, flow extraction
3_2_repair +0.288 ns  +0.100 ns  -          36.3%       top, after the tree and repair
4_1_grt    -0.033 ns  +0.100 ns  -          -           no congestion error
5_2_eco    -0.028 ns  +0.111 ns  0          38.2%       routed, ECO passes on extracted wires
final      -0.040 ns  +0.111 ns  0          38.2%       filled
6_eco      +0.131 ns  +0.111 ns  0          38.2%       sign-off ECO stage on the sign-off extraction
========== ========== ========== ========== =========== ================================================

The sign-off ECO stage first read -0.095 ns on the sign-off extraction, on 40 accumulator bits of the monopulse
unit, all on paths from its four state flops::

    clock network delay (propagated)   3.507   launch, u_monopulse.state[3] on clkbuf_leaf_463_clk
    clock network delay (propagated)   3.184   capture, u_monopulse.accumulator[61] on clkbuf_leaf_27_clk
    -0.059   slack (VIOLATED)   after the stage's setup repair and rerouting

Setup repair only resized 18 cells, and took back every further step as costing more area than it gained. Trials
of the stage in copies of the build folder gave the same -0.059 ns without ``-skip_cell_moves`` and with
``-skip_placing_again``, and -0.086 ns at 6 threads with an area price of 60 and with high effort. The stage now
moves the clock pins of the four state flops up the tree; their inputs have at least 1.37 ns of setup slack.
Moved to the net ahead of their leaf buffer (commit fb33e0e), it read +0.104 ns, but that net's driver then had
nine loads, and the first whole run of the top failed its electrical check on the kit's fanout limit of 8 (19 of
28 items; it was stopped there). The flops of each leaf now move to the first net up whose driver stays within the
limit (clknet_11_24_0_clk and clknet_11_30_0_clk, four loads each; commit 1c1d01d), and the stage read
+0.131 ns, rerouting 162 nets with no router marker.

Sign-off
--------

part-signoff-8, ``signoff run signoff/mbt_part.toml --record`` from the first ``make signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, 35 min::

    PASS  mutants      2 of 2 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 2055 s
    SIGNOFF PASS mbt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

top-signoff-8, the same run of the top after the ECO change, with the views and the own checks beside it,
48 min::

    PASS  slack        72 of 72 items passed, 774 s
    PASS  electrical   28 of 28 items passed, 764 s
    PASS  ir           2 of 2 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 4189 s
    SIGNOFF PASS mbt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition read setup +0.831 ns and hold +0.135 ns, IR 0.096%, 29.6 mW; the top setup +0.090 ns (func and
bist, slow corner) and hold +0.110 ns, IR 0.817%, 153.7 mW, die 6,652,011 um2. Mutants: 27 of 30 and 19 of 20 at
the partition (the four argued survivors of ``doc/verification.rst``), 27 of 30 and 18 of 20 at the top, where
``u_dwell_ctrl.age`` never reset is a survivor that no earlier draw made, argued equivalent by reading
(``doc/verification.rst``) and not tested. The
record was committed as 425e3f6.

The view checks (views-4) passed: the partition's models within -0.038/+0.035 ns of flat timing, the top's within
-0.042/+0.032 ns. The project's checks (mend-1-checks)::

    CHECK utilization PASS mbt_part 52.0% (target 52% +/- 2)
    CHECK spares PASS mbt_part 312/256 spares, 3 kinds, reach 105.4 um; mbt_top 708/426 spares, 3 kinds, reach 102.6 um
    CHECK scan_shift PASS mbt_part 4 chains, 3602 flops, 0 chains wrong; mbt_top 20 chains, 20545 flops, 0 chains wrong
    CHECK flat_timing PASS func slow setup +0.131 ns (TNS 0.000) hold +0.303 ns; ... shift fast hold +0.064 ns
    CHECK flat_ir PASS ... VDD 12.88 mV, VSS 13.43 mV at 1.25 x peak (limit 24 mV)
    CHECK gate_bench PASS bist_tracking BIST status 00000001 ... workload latency_cycles 9 beam_interval_cycles 4
    CHECK sync_reset PASS 560 SRAM input pins, 175 registers in their cones, 0 with an asynchronous reset; 84
      crossing registers, 0 with an asynchronous reset or missing; 432 SRAM input pins, 143 registers in their
      cones, 0 with an asynchronous reset
    own checks failed: none

The flat IR figure is an estimate at the typical corner, from a zero-delay run in the bench's peak window.

Release runs
------------

part-release-3 and top-release-2 are ``make release SIGNOFF_JOBS=6`` at commit 425e3f6 on the same layouts, the
partition first::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mbt_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mbt_top: 31 passed; not applicable: frozen, rebuilt, faults

CI
--

ci-10, ``env -u HOME CI_JOBS=3 bash .ci/run`` in a fresh clone of 1c1d01d beside the sign-off runs: 7 of 7 steps
passed in about 42 min.

Not run
-------

- The kit's extra DRC rules on the top, which its configuration leaves out of every whole run.
- The four-state simulator on the new bench.
- A test or proof for the top's new mutant survivor, ``u_dwell_ctrl.age`` never reset.
