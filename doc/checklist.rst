Brooklime-MBT tapeout checklist
===============================

One row for each target of the Brooklime-MBT requirements and each item of
the sign-off, for each level. Every figure comes from the closing runs on
commit 851cab4 (``runs/closing-1.rst``):

- closing-1: ``make signoff`` from a clean clone, which built both levels,
  the ECO stage, the hand-off views and ran the project's own checks;
- part-signoff-6: the sign-off command's whole run on the partition of
  closing-1, with ``--record``;
- top-signoff-6: the sign-off command's whole run on the top of closing-1
  (``6_eco`` layout), with ``--record``.

Result is PASS where the run met the limit, OPEN where it did not, and
"not run" where no run of this commit judged it. The sign-off command's
check names stand in brackets. Slack is the worst over every mode
(``func``, ``shift``, ``bist``) and every corner (slow 1.08 V 125 C, typical
1.2 V 25 C, fast 1.32 V -40 C) that the check timed; the sign-off
extraction of each corner is used.

Partition ``mbt_part``
----------------------

=============================================== ========================= ============================================ ================ ========
Item                                            Limit                     Measured                                     Run              Result
=============================================== ========================= ============================================ ================ ========
Setup, every mode and corner (slack)            0 ns or better            +0.990 ns (func and bist, slow corner)       part-signoff-6   PASS
Hold, every mode and corner (slack)             0 ns or better            +0.138 ns (fast corner, every mode)          part-signoff-6   PASS
Recovery and removal (slack)                    0 ns or better            +1.148 ns and +0.159 ns                      part-signoff-6   PASS
Port budgets (constrained, sdc, slack)          every port budgeted       26 of 26 and 29 of 29 items; output setup    part-signoff-6   PASS
                                                                          +2.123 ns, output hold +0.175 ns
Port buffers (electrical)                       a buffer at each port     0 ports meet logic without one               part-signoff-6   PASS
Slew (electrical)                               Liberty limits            0 pins over; worst 0.299 of 0.595 ns         part-signoff-6   PASS
Capacitance (electrical)                        Liberty limits            0 pins over; worst 6.8 of 64 fF              part-signoff-6   PASS
Fanout (electrical)                             8                         0 pins over; worst 8                         part-signoff-6   PASS
Static IR at the workload (ir)                  0.5%                      0.119% (1.43 mV on VDD), 0.089% on VSS       part-signoff-6   PASS
Static IR, 1.25 x peak, own drop (flat IR)      share of 2% (7.5 mV)      1.49 mV VDD, 1.09 mV VSS at 1 x peak         closing-1        PASS
                                                                          (30.5 mW, estimate, typical corner)
Power in the peak window (power)                reported                  29.64 mW, 100% of 91,902 pins annotated      part-signoff-6   PASS
Spare cells: count, kinds, reach (own)          1% of instances, 3        312 of 259 needed, 3 kinds, reach 102.5 um   closing-1        PASS
                                                kinds, 150 um
Decap in free sites (own)                       at least 80%              92.7%                                        closing-1        PASS
Fill and density, Metal1 to Metal5              kit density rules         judged in the block's merged GDS (below);    part-signoff-6   PASS
                                                                          the partition's limits leave density out
Timing signed with fill extracted               fill in the extraction    the sign-off extraction reads the filled     part-signoff-6   PASS
                                                                          layout (parasitics 3 of 3)
DRC (drc)                                       no marker                 0 markers, 862 rules                         part-signoff-6   PASS
Antenna (antenna)                               no net over               0 nets                                       part-signoff-6   PASS
LVS (lvs)                                       clean                     68,035 instances, 26,180 nets, 397 ports;    part-signoff-6   PASS
                                                                          0 opens, 0 shorts
Equivalence, netlist to synthesis (equiv)       proved                    3,600 registers, 250 outputs, 564 macro      part-signoff-6   PASS
                                                                          inputs
Equivalence, RTL to synthesis (rtl)             proved                    passed; 360 of 11,614 points rest on         part-signoff-6   PASS
                                                                          20,000 random cycles (the command's note)
Clock-domain crossings (crossings)              all listed                0 unlisted crossings                         part-signoff-6   PASS
Scan shift through every chain (own)            every bit                 4 chains, 3,600 flops, 0 bits wrong          closing-1        PASS
Reset state (own)                               no unknown output         0 of 6                                       closing-1        PASS
Coverage (coverage)                             90% lines and branches    99.6% lines, 98.7% branches                  part-signoff-6   PASS
Mutants (mutants)                               85% and 70%               26 of 30 (86.7%), 19 of 20 (95%)             part-signoff-6   PASS
Bench and gate-level runs (bench, gatesim)      every run passes          12 of 12 runs; 24 of 24 on the synthesized   part-signoff-6   PASS
                                                                          and final netlists from four start states
Utilization (own)                               52% +- 2                  52.2%                                        closing-1        PASS
Outline (goals)                                 at most 1,074,400 um2     1,074,330 um2 (1,456.64 x 737.54 um)         part-signoff-6   PASS
Cells (size)                                    at most 51,000            20,206 logic cells (20,733 synthesized)      part-signoff-6   PASS
Routing (routing)                               0 router markers          0                                            part-signoff-6   PASS
=============================================== ========================= ============================================ ================ ========

Top ``mbt_top`` and the block
-----------------------------

=============================================== ========================= ============================================ ================ ========
Item                                            Limit                     Measured                                     Run              Result
=============================================== ========================= ============================================ ================ ========
Setup, every mode and corner (slack)            0 ns or better            +0.298 ns (func and bist, slow corner)       top-signoff-6    PASS
Hold, every mode and corner (slack)             0 ns or better            +0.101 ns (fast corner)                      top-signoff-6    PASS
Recovery and removal (slack)                    0 ns or better            +1.216 ns and +0.424 ns                      top-signoff-6    PASS
Port budgets (constrained, sdc, slack)          every port budgeted       26 of 26 and 31 of 31 items; output setup    top-signoff-6    PASS
                                                                          +2.327 ns, output hold +0.142 ns
Port buffers (electrical)                       a buffer at each port     0 ports meet logic without one               top-signoff-6    PASS
Slew (electrical)                               Liberty limits            0 pins over; worst 0.256 of 0.595 ns         top-signoff-6    PASS
Capacitance (electrical)                        Liberty limits            0 pins over; worst 5.1 of 64 fF              top-signoff-6    PASS
Fanout (electrical)                             8                         0 pins over; worst 8                         top-signoff-6    PASS
Clocks (clocks)                                 as the limits give        33 of 33 items                               top-signoff-6    PASS
Static IR at the workload, ten taps (ir)        1.1%                      0.77% on VDD (9.22 mV), 0.82% on VSS         top-signoff-6    PASS
                                                                          (9.87 mV)
Static IR, 1.25 x peak, flat (own)              2% (24 mV)                13.24 mV VDD, 13.69 mV VSS (estimate,        closing-1        PASS
                                                                          typical corner)
Power in the peak window (power)                reported                  156.4 mW, of which 118.5 mW the four         top-signoff-6    PASS
                                                                          partitions at their own run's power
Spare cells: count, kinds, reach (own)          1% of instances, 3        804 of 427 needed, 3 kinds, reach 104.3 um   closing-1        PASS
                                                kinds, 150 um
Decap in free sites (own)                       at least 80%              95.8%                                        closing-1        PASS
Fill and density, every layer, whole die (drc)  kit density rules         passed on the merged block GDS, partitions   top-signoff-6    PASS
                                                                          included
Timing signed with fill extracted               fill in the extraction    the sign-off extraction reads the filled     top-signoff-6    PASS
                                                                          ECO layout (parasitics 3 of 3)
DRC, main deck and density (drc)                no marker                 0 markers, 590 rules; the partitions as      top-signoff-6    PASS
                                                                          black boxes on their passing run
DRC, the kit's extra rules (drc)                no marker                 left out by the configuration, as the        top-signoff-6    not run
                                                                          command does at a release over 10,000 cells
Antenna (antenna)                               no net over               0 nets                                       top-signoff-6    PASS
LVS (lvs)                                       clean                     164,148 instances, 42,708 nets, 429 ports;   top-signoff-6    PASS
                                                                          0 opens, 0 shorts
Levels (levels)                                 partition passed on this  part-signoff-6 says PASS                     top-signoff-6    PASS
                                                GDS
Equivalence, netlist and RTL (equiv, rtl)       proved                    passed; 360 of 19,740 points rest on 20,000  top-signoff-6    PASS
                                                                          random cycles (the command's note)
Clock-domain crossings (crossings)              all listed                32 crossings, 0 unlisted                     top-signoff-6    PASS
Synchronous reset of crossing registers (own)   every register            84 registers                                 closing-1        PASS
Scan shift through every chain (own)            every bit                 20 chains, 20,532 flops, 0 bits wrong        closing-1        PASS
Reset state (own)                               no unknown output         0 of 9                                       closing-1        PASS
Coverage (coverage)                             90% lines and branches    98.4% lines, 95.2% branches                  top-signoff-6    PASS
Mutants (mutants)                               85% and 70%               28 of 30 (93.3%), 18 of 20 (90%)             top-signoff-6    PASS
Bench and gate-level runs (bench, gatesim)      every run passes          17 of 17 items; 24 of 24 on the synthesized  top-signoff-6    PASS
                                                                          and final netlists from four start states
BIST of all ten SRAMs from the TAP, final       status 00000001           00000001                                     closing-1        PASS
netlist (own)
Latency, final netlist (own; goals on RTL)      10 cycles                 9 (RTL bench 9)                              closing-1        PASS
Combined sample interval (own; goals)           4 cycles                  4                                            closing-1        PASS
Update after a dwell (own; goals)               1,000 cycles              417                                          closing-1        PASS
Flat timing, both levels (own)                  0 ns or better            setup +0.322 ns, hold +0.116 ns (flow        closing-1        PASS
                                                                          extraction)
Outline (goals)                                 at most 6,734,000 um2     6,730,894 um2 (2,211.68 x 3,043.34 um)       top-signoff-6    PASS
Cells, own logic (size)                         at most 45,000            29,148 logic cells (30,763 synthesized)      top-signoff-6    PASS
Routing (routing)                               0 router markers, no      0 markers, 0 opens of 41,902 nets, 0 shorts  top-signoff-6    PASS
                                                open
Hand-off views (own, make check-views)          four checks               not run on closing-1's views                 closing-1        not run
=============================================== ========================= ============================================ ================ ========

Release runs
------------

The command refuses ``--release`` together with ``--record`` (closing-1),
so the release bars take a run of their own after the record runs.

=========== ============================================================ ================ ========
Level       Measured                                                     Run              Result
=========== ============================================================ ================ ========
mbt_part    SIGNOFF PASS, 30 checks, record 19 of 19                     part-release-1   PASS
mbt_top     no release run made                                          none             not run
=========== ============================================================ ================ ========
