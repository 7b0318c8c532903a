Partition sign-off, first whole run
===================================

The first whole sign-off of ``mbt_part`` ran on the routed, filled layout of
part-route-3 (commit 7aab017) in every mode and corner, with 6 jobs. It
passed 25 checks and failed four.

========== =============================================================== ==================
Check      Result                                                          Cause
========== =============================================================== ==================
slack      setup +0.927 ns (slow, func), hold +0.091 ns (fast)             passes
ir         1.10 mV, 0.09% at 26.45 mW of workload power                    passes (limit 0.5%)
lvs, routing, antenna, electrical, clocks, crossings, equiv, rtl          pass
drc        global density M2 19.1%, M3 23.5%, M4 25.4%, M5 27.1%            fill too sparse
           (minimum 35%), TM1 5.8% and TM2 0% (minimum 25%)
gatesim    every run fails from random start states                        bench and wrapper
mutants    20 of 30 and 12 of 20 caught                                   bench too weak
record     no row in runs/signoff.csv yet                                  first run
========== =============================================================== ==================

Lines from the report::

    FAIL  drc          3 of 9 items passed, 1807 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (716.40, 364.77) in mbt_part
    FAIL  gatesim      0 of 24 items passed, 1251 s
            fail synth/test=workload: fails from seed1, seed2, seed3: %Error: mbt_sram_256x48.sv:42:
            Assertion failed in mbt_tb.dut.u_records.u_inertial.bist_switch_idle: access next to an A_BIST_EN change
            fail synth/test=axi,aclk_phase=1: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
            [0] cycle 0: write response with no write outstanding

Diagnosis and fixes:

* The SRAM wrappers' assertion on ``A_BIST_EN`` had no reset, so it fired on
  the random values that the owners' registers hold before reset. The wrappers
  now take the reset for the assertion alone. The synthesized netlists of both
  levels came out byte for byte the same.
* The bench judged the AXI response channel in cycle 0, before the reset had
  acted. That is a bench fix.
* The partition fills only Metal1 to Metal5, and its fill is too sparse there.
  TopMetal1 and TopMetal2 over the partitions belong to the top, which fills
  them in the merged GDS, so the partition cannot meet their global density on
  its own.
* The bench's mutant coverage is being raised run by run.

Second run
----------

The second whole run (part-signoff-2) judged part-route-4, the partition
with its outline sized for 52% and the denser fill, at commit 29e3957 and
with the bench as it stood at 10:56. Gate-level simulation now passes from
every start state, and drc is left with the two rules that only the merged
top can meet::

    PASS  gatesim      24 of 24 items passed, 1095 s
    PASS  ir           2 of 2 items passed, 969 s
    OPEN  mutants      1 of 2 items passed, 1649 s
    FAIL  drc          3 of 5 items passed, 2123 s
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

================== ============= =============
Figure             part-signoff-1 part-signoff-2
================== ============= =============
Setup, slow        +0.927 ns     +0.993 ns
Hold, fast         +0.091 ns     +0.079 ns
IR drop            0.09%         0.14%
Power (workload)   26.45 mW      26.08 mW
DRC markers        6             2
Mutants, all draw  20 of 30      21 of 30
================== ============= =============
