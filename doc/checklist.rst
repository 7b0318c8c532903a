Brooklime-MBT tapeout checklist
===============================

One row for each target of the Brooklime-MBT requirements and each item of
the sign-off, for each level, for Release 2.2 on the layouts of mend-2
(``runs/mend-2.rst``), whose partition is that of mend-1:

- part-signoff-9 and top-signoff-9: the sign-off command's ``--record`` runs,
  whose record was committed as 1b4a40f;
- part-release-4 and top-release-3: its ``--release`` runs at that commit;
- mend-2-checks: the project's own checks on the same layouts;
- views-5: the view checks of the hand-off views written from them.

Result is PASS where the run met the limit, OPEN where it did not, and
"not run" where no run judged it. The sign-off command's check names stand in
brackets. Slack is the worst over every mode (``func``, ``shift``, ``bist``)
and every corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C)
that the check timed; the sign-off extraction of each corner is used.

Partition ``mbt_part``
----------------------

=============================================== ========================= ============================================ ================ ========
Item                                            Limit                     Measured                                     Run              Result
=============================================== ========================= ============================================ ================ ========
Setup, every mode and corner (slack)            0 ns or better            +0.831 ns (func and bist, slow corner)       part-signoff-9   PASS
Hold, every mode and corner (slack)             0 ns or better            +0.135 ns (fast corner, every mode)          part-signoff-9   PASS
Recovery and removal (slack)                    0 ns or better            +1.246 ns and +0.155 ns                      part-signoff-9   PASS
Port budgets (constrained, sdc, slack)          every port budgeted       26 of 26 and 29 of 29 items; output setup    part-signoff-9   PASS
                                                                          +2.024 ns, output hold +0.172 ns
Slew, capacitance, fanout (electrical)          Liberty limits            28 of 28 items; worst slew 0.320 of 0.595    part-signoff-9   PASS
                                                                          ns, capacitance 5.3 of 64 fF, fanout 8 of 8
Static IR, peak window (ir)                     0.5% at 1 x peak          0.096% (1.15 mV) on VDD, 0.092% on VSS       part-signoff-9   PASS
Power in the peak window (power)                reported                  29.6 mW, 100% of 91,230 pins annotated       part-signoff-9   PASS
Spare cells: count, kinds, reach (own)          1% of instances, 3 kinds, 312 of 256 needed, 3 kinds, reach 105.4 um   mend-2-checks    PASS
                                                150 um
Decap in free sites (own)                       at least 80%              92.6%                                        mend-2-checks    PASS
DRC (drc)                                       no marker                 0 markers, 862 rules with the extra rules    part-signoff-9   PASS
Antenna (antenna)                               no net over               0 nets                                       part-signoff-9   PASS
LVS (lvs)                                       clean                     68,114 instances, 25,877 nets, 397 ports; 0  part-signoff-9   PASS
                                                                          opens, 0 shorts
Equivalence, netlist to synthesis (equiv)       proved                    3,602 registers, 250 outputs, 564 macro      part-signoff-9   PASS
                                                                          inputs
Equivalence, RTL to synthesis (rtl)             proved                    passed; 360 of 11,620 points rest on 20,000  part-signoff-9   PASS
                                                                          random cycles (the command's note)
Clock-domain crossings (crossings)              all listed                0 unlisted crossings                         part-signoff-9   PASS
Synchronous reset at the SRAM inputs, resets    every register            560 SRAM input pins, 175 registers in their  mend-2-checks    PASS
within their domain (own)                                                 cones, 0 with an asynchronous reset; 3,706
                                                                          registers, 0 reset from another domain
Scan shift through every chain (own)            every bit                 4 chains, 3,602 flops, 0 chains wrong        mend-2-checks    PASS
Reset state (own)                               no unknown output         0 of 6                                       mend-2-checks    PASS
Coverage (coverage)                             90% lines and branches    99.6% lines, 98.7% branches                  part-signoff-9   PASS
Mutants (mutants)                               85% and 70%               27 of 30 (90%), 19 of 20 (95%)               part-signoff-9   PASS
Bench and gate-level runs (bench, gatesim)      every run passes          12 of 12 runs; 24 of 24 on the synthesized   part-signoff-9   PASS
                                                                          and final netlists from four start states
Utilization (own)                               52% +- 2                  52.0%                                        mend-2-checks    PASS
Outline (goals)                                 at most 1,074,400 um2     1,073,268 um2 (1,455.2 x 737.54 um)          part-signoff-9   PASS
Cells (size)                                    at most 51,000            20,331 logic cells (20,831 synthesized)      part-signoff-9   PASS
Routing (routing)                               0 router markers          0                                            part-signoff-9   PASS
=============================================== ========================= ============================================ ================ ========

Top ``mbt_top`` and the block
-----------------------------

=============================================== ========================= ============================================ ================ ========
Item                                            Limit                     Measured                                     Run              Result
=============================================== ========================= ============================================ ================ ========
Setup, every mode and corner (slack)            0 ns or better            +0.127 ns (func and bist, slow corner)       top-signoff-9    PASS
Hold, every mode and corner (slack)             0 ns or better            +0.111 ns (fast corner)                      top-signoff-9    PASS
Recovery and removal (slack)                    0 ns or better            +1.379 ns and +0.367 ns                      top-signoff-9    PASS
Port budgets (constrained, sdc, slack)          every port budgeted       26 of 26 and 31 of 31 items; output setup    top-signoff-9    PASS
                                                                          +2.403 ns, output hold +0.144 ns
Slew, capacitance, fanout (electrical)          Liberty limits, fanout 8  28 of 28 items with the port buffers; worst  top-signoff-9    PASS
                                                                          slew 0.249 of 0.595 ns, capacitance 5.7 of
                                                                          64 fF, fanout 8 of 8
Clocks (clocks)                                 as the limits give        33 of 33 items                               top-signoff-9    PASS
Static IR, peak window, ten taps (ir)           1.1% at 1 x peak          0.765% on VDD (9.18 mV), 0.800% on VSS (9.60 top-signoff-9    PASS
                                                                          mV)
Static IR, 1.25 x peak, flat (own)              2% (24 mV)                12.84 mV VDD, 13.47 mV VSS at 1.25 x peak,   mend-2-checks    PASS
                                                                          each copy at its own power (estimate,
                                                                          typical corner)
Power in the peak window (power)                reported                  154.1 mW, of which 118.4 mW the four         top-signoff-9    PASS
                                                                          partitions at their own run's power
Spare cells: count, kinds, reach (own)          1% of instances, 3 kinds, 708 of 429 needed, 3 kinds, reach 106.3 um   mend-2-checks    PASS
                                                150 um
Decap in free sites (own)                       at least 80%              96.0%                                        mend-2-checks    PASS
DRC, main deck and density (drc)                no marker                 0 markers, 590 rules and density; the        top-signoff-9    PASS
                                                                          partitions as black boxes on their passing
                                                                          run
DRC, the kit's extra rules (drc)                no marker                 left out by the configuration, as the        top-signoff-9    not run
                                                                          command does at a release over 10,000 cells
Antenna (antenna)                               no net over               0 nets                                       top-signoff-9    PASS
LVS (lvs)                                       clean                     155,989 instances, 42,868 nets, 429 ports; 0 top-signoff-9    PASS
                                                                          opens, 0 shorts
Levels (levels)                                 partition passes, same    part-signoff-9 says PASS                     top-signoff-9    PASS
                                                GDS
Equivalence, netlist and RTL (equiv, rtl)       proved                    passed; 361 of 19,755 points rest on 20,000  top-signoff-9    PASS
                                                                          random cycles (the command's note)
Clock-domain crossings (crossings)              all listed                10 of 10 items, 0 unlisted                   top-signoff-9    PASS
Synchronous reset, crossings and SRAMs, resets  every register            84 crossing registers; 432 SRAM input pins,  mend-2-checks    PASS
within their domain (own)                                                 143 registers in their cones, 0 with an
                                                                          asynchronous reset; 6,277 clk, 96 aclk and
                                                                          78 tck registers, 0 reset from another
                                                                          domain
Scan shift through every chain (own)            every bit                 20 chains, 20,545 flops, 0 chains wrong      mend-2-checks    PASS
Reset state (own)                               no unknown output         0 of 9                                       mend-2-checks    PASS
Coverage (coverage)                             90% lines and branches    98.5% lines, 95.3% branches                  top-signoff-9    PASS
Mutants (mutants)                               85% and 70%               27 of 30 (90%), 18 of 20 (90%)               top-signoff-9    PASS
Bench and gate-level runs (bench, gatesim)      every run passes          17 of 17 items; 24 of 24 on the synthesized  top-signoff-9    PASS
                                                                          and final netlists from four start states
Gate-level bench with BIST of ten SRAMs (own)   pass                      status 00000001 on the final netlists;       mend-2-checks    PASS
                                                                          latency 9, interval 4, update 417
Latency, interval, update (goals)               10, 4, 1,000 cycles       9, 4, 417                                    top-signoff-9    PASS
Flat timing, both levels (own)                  0 ns or better            setup +0.211 ns, hold +0.084 ns (flow        mend-2-checks    PASS
                                                                          extraction)
Outline (goals)                                 at most 6,734,000 um2     6,652,011 um2 (2,185.76 x 3,043.34 um)       top-signoff-9    PASS
Cells, own logic (size)                         at most 45,000            29,081 logic cells (30,705 synthesized)      top-signoff-9    PASS
Routing (routing)                               0 router markers, no open 0 markers, 0 opens of 42,158 nets, 0 shorts  top-signoff-9    PASS
Hand-off views (own, make check-views)          five checks               GDS, LEF, 18 SDC files, partition models     views-5          PASS
                                                                          within -0.035/+0.032 ns and top models
                                                                          within -0.040/+0.029 ns of flat timing
=============================================== ========================= ============================================ ================ ========

Release runs
------------

The command takes ``--release`` and ``--record`` only in separate runs, so
the release runs followed the record runs, on the same build, once their
record was committed.

=========== ============================================================ ================ ========
Level       Measured                                                     Run              Result
=========== ============================================================ ================ ========
mbt_part    SIGNOFF PASS, 29 checks, record written                      part-signoff-9   PASS
mbt_top     SIGNOFF PASS, 30 checks, record written                      top-signoff-9    PASS
mbt_part    SIGNOFF PASS with the release bars, 30 checks, record 19 of  part-release-4   PASS
            19
mbt_top     SIGNOFF PASS with the release bars, 31 checks, record 20 of  top-release-3    PASS
            20
=========== ============================================================ ================ ========

Open items
----------

=============================================== ========================= ============================================ ================ ========
Item                                            Limit                     Measured                                     Source           Result
=============================================== ========================= ============================================ ================ ========
Die area of the compact plan (its own goal)     at most 6,050,000 um2     6,652,011 um2, 10.0% over; listed in         mend-2           OPEN
                                                                          signoff/pending
=============================================== ========================= ============================================ ================ ========

Earlier releases keep their own checklists at their commits: Release 2.1 at
030fdf5, Release 2.0 at 61f9547, Release 1.1 at a88075b and Release 1.0 at eddbb3a.
