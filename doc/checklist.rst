Brooklime-MBT tapeout checklist
===============================

One row for each target of the Brooklime-MBT requirements and each item of
the sign-off, for each level. Every figure comes from the Release 1.0 runs
(``runs/release-1.rst``), on the layouts that one ``make signoff`` built
from a clean clone of commit e5b7982 (closing-2):

- part-release-2 and top-release-1: the sign-off command's ``--release``
  runs at commit eddbb3a, which holds the record of closing-2's
  ``--record`` runs (part-signoff-7, top-signoff-7);
- release-1: the project's own checks and the view checks at eddbb3a on
  the same layouts;
- views-3: the view checks inside closing-2.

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
Setup, every mode and corner (slack)            0 ns or better            +0.990 ns (func and bist, slow corner)       part-release-2   PASS
Hold, every mode and corner (slack)             0 ns or better            +0.138 ns (fast corner, every mode)          part-release-2   PASS
Recovery and removal (slack)                    0 ns or better            +1.148 ns and +0.159 ns                      part-release-2   PASS
Port budgets (constrained, sdc, slack)          every port budgeted       26 of 26 and 29 of 29 items; output setup    part-release-2   PASS
                                                                          +2.123 ns, output hold +0.175 ns
Port buffers (electrical)                       a buffer at each port     0 ports meet logic without one               part-release-2   PASS
Slew (electrical)                               Liberty limits            0 pins over; worst 0.299 of 0.595 ns         part-release-2   PASS
Capacitance (electrical)                        Liberty limits            0 pins over; worst 6.8 of 64 fF              part-release-2   PASS
Fanout (electrical)                             8                         0 pins over; worst 8                         part-release-2   PASS
Static IR, peak window (ir)                     0.5% at 1 x peak          0.119% (1.43 mV on VDD), 0.089% on VSS       part-release-2   PASS
Static IR, 1.25 x peak, own drop (flat IR)      share of 2% (7.5 mV)      1.48 to 1.51 mV VDD, 0.89 to 1.09 mV VSS at  release-1        PASS
                                                                          1 x peak, the four copies at 30.26 to
                                                                          30.54 mW (estimate, typical corner)
Power in the peak window (power)                reported                  29.64 mW, 100% of 91,902 pins annotated      part-release-2   PASS
Spare cells: count, kinds, reach (own)          1% of instances, 3        312 of 259 needed, 3 kinds, reach 102.5 um   release-1        PASS
                                                kinds, 150 um
Decap in free sites (own)                       at least 80%              92.7%                                        release-1        PASS
Fill and density, Metal1 to Metal5              kit density rules         judged in the block's merged GDS (below);    part-release-2   PASS
                                                                          the partition's limits leave density out
Timing signed with fill extracted               fill in the extraction    the sign-off extraction reads the filled     part-release-2   PASS
                                                                          layout (parasitics 3 of 3)
DRC (drc)                                       no marker                 0 markers, 590 rules (the extra rules left   part-release-2   PASS
                                                                          out at a release of over 10,000 cells);
                                                                          0 markers, 862 rules with them
                                                                          (part-signoff-7)
Antenna (antenna)                               no net over               0 nets                                       part-release-2   PASS
LVS (lvs)                                       clean                     68,035 instances, 26,180 nets, 397 ports;    part-release-2   PASS
                                                                          0 opens, 0 shorts
Equivalence, netlist to synthesis (equiv)       proved                    3,600 registers, 250 outputs, 564 macro      part-release-2   PASS
                                                                          inputs
Equivalence, RTL to synthesis (rtl)             proved                    passed; 360 of 11,614 points rest on         part-release-2   PASS
                                                                          20,000 random cycles (the command's note)
Clock-domain crossings (crossings)              all listed                0 unlisted crossings                         part-release-2   PASS
Scan shift through every chain (own)            every bit                 4 chains, 3,600 flops, 0 bits wrong          release-1        PASS
Reset state (own)                               no unknown output         0 of 6                                       release-1        PASS
Coverage (coverage)                             90% lines and branches    99.6% lines, 98.7% branches                  part-release-2   PASS
Mutants (mutants)                               85% and 70%               26 of 30 (86.7%), 19 of 20 (95%)             part-release-2   PASS
Bench and gate-level runs (bench, gatesim)      every run passes          12 of 12 runs; 24 of 24 on the synthesized   part-release-2   PASS
                                                                          and final netlists from four start states
Utilization (own)                               52% +- 2                  52.2%                                        release-1        PASS
Outline (goals)                                 at most 1,074,400 um2     1,074,330 um2 (1,456.64 x 737.54 um)         part-release-2   PASS
Cells (size)                                    at most 51,000            20,206 logic cells (20,733 synthesized)      part-release-2   PASS
Routing (routing)                               0 router markers          0                                            part-release-2   PASS
=============================================== ========================= ============================================ ================ ========

Top ``mbt_top`` and the block
-----------------------------

=============================================== ========================= ============================================ ================ ========
Item                                            Limit                     Measured                                     Run              Result
=============================================== ========================= ============================================ ================ ========
Setup, every mode and corner (slack)            0 ns or better            +0.298 ns (func and bist, slow corner)       top-release-1    PASS
Hold, every mode and corner (slack)             0 ns or better            +0.101 ns (fast corner)                      top-release-1    PASS
Recovery and removal (slack)                    0 ns or better            +1.216 ns and +0.424 ns                      top-release-1    PASS
Port budgets (constrained, sdc, slack)          every port budgeted       26 of 26 and 31 of 31 items; output setup    top-release-1    PASS
                                                                          +2.327 ns, output hold +0.142 ns
Port buffers (electrical)                       a buffer at each port     0 ports meet logic without one               top-release-1    PASS
Slew (electrical)                               Liberty limits            0 pins over; worst 0.256 of 0.595 ns         top-release-1    PASS
Capacitance (electrical)                        Liberty limits            0 pins over; worst 5.1 of 64 fF              top-release-1    PASS
Fanout (electrical)                             8                         0 pins over; worst 8                         top-release-1    PASS
Clocks (clocks)                                 as the limits give        33 of 33 items                               top-release-1    PASS
Static IR, peak window, ten taps (ir)           1.1% at 1 x peak          0.77% on VDD (9.22 mV), 0.82% on VSS         top-release-1    PASS
                                                                          (9.87 mV)
Static IR, 1.25 x peak, flat (own)              2% (24 mV)                13.19 mV VDD, 13.39 mV VSS at u_part2, each  release-1        PASS
                                                                          copy at its own power (estimate, typical
                                                                          corner)
Power in the peak window (power)                reported                  156.4 mW, of which 118.5 mW the four         top-release-1    PASS
                                                                          partitions at their own run's power
Spare cells: count, kinds, reach (own)          1% of instances, 3        804 of 427 needed, 3 kinds, reach 104.3 um   release-1        PASS
                                                kinds, 150 um
Decap in free sites (own)                       at least 80%              95.8%                                        release-1        PASS
Fill and density, every layer, whole die (drc)  kit density rules         passed on the merged block GDS, partitions   top-release-1    PASS
                                                                          included
Timing signed with fill extracted               fill in the extraction    the sign-off extraction reads the filled     top-release-1    PASS
                                                                          ECO layout (parasitics 3 of 3)
DRC, main deck and density (drc)                no marker                 0 markers, 590 rules; the partitions as      top-release-1    PASS
                                                                          black boxes on their passing run
DRC, the kit's extra rules (drc)                no marker                 left out by the configuration, as the        top-release-1    not run
                                                                          command does at a release over 10,000 cells
Antenna (antenna)                               no net over               0 nets                                       top-release-1    PASS
LVS (lvs)                                       clean                     164,148 instances, 42,708 nets, 429 ports;   top-release-1    PASS
                                                                          0 opens, 0 shorts
Levels (levels)                                 partition passes, same    part-release-2 says PASS                     top-release-1    PASS
                                                GDS
Equivalence, netlist and RTL (equiv, rtl)       proved                    passed; 360 of 19,740 points rest on 20,000  top-release-1    PASS
                                                                          random cycles (the command's note)
Clock-domain crossings (crossings)              all listed                32 crossings, 0 unlisted                     top-release-1    PASS
Synchronous reset of crossing registers (own)   every register            84 registers                                 release-1        PASS
Scan shift through every chain (own)            every bit                 20 chains, 20,532 flops, 0 bits wrong        release-1        PASS
Reset state (own)                               no unknown output         0 of 9                                       release-1        PASS
Coverage (coverage)                             90% lines and branches    98.4% lines, 95.2% branches                  top-release-1    PASS
Mutants (mutants)                               85% and 70%               28 of 30 (93.3%), 18 of 20 (90%)             top-release-1    PASS
Bench and gate-level runs (bench, gatesim)      every run passes          17 of 17 items; 24 of 24 on the synthesized  top-release-1    PASS
                                                                          and final netlists from four start states
BIST of all ten SRAMs from the TAP, final       status 00000001           00000001                                     release-1        PASS
netlist (own)
Latency, final netlist (own; goals on RTL)      10 cycles                 9 (RTL bench 9)                              release-1        PASS
Combined sample interval (own; goals)           4 cycles                  4                                            release-1        PASS
Update after a dwell (own; goals)               1,000 cycles              417                                          release-1        PASS
Flat timing, both levels (own)                  0 ns or better            setup +0.322 ns, hold +0.116 ns (flow        release-1        PASS
                                                                          extraction)
Outline (goals)                                 at most 6,734,000 um2     6,730,894 um2 (2,211.68 x 3,043.34 um)       top-release-1    PASS
Cells, own logic (size)                         at most 45,000            29,148 logic cells (30,763 synthesized)      top-release-1    PASS
Routing (routing)                               0 router markers, no      0 markers, 0 opens of 41,902 nets, 0 shorts  top-release-1    PASS
                                                open
Hand-off views (own, make check-views)          five checks               GDS, LEF, 18 SDC files, partition models     release-1        PASS
                                                                          within -0.042/+0.040 ns and top models
                                                                          within -0.046/+0.035 ns of flat timing
                                                                          (views-3 and release-1)
=============================================== ========================= ============================================ ================ ========

Release runs
------------

The command takes ``--release`` and ``--record`` only in separate runs, so
the release runs followed closing-2's record runs, on the same build, once
their record was committed (``runs/release-1.rst``).

=========== ============================================================ ================ ========
Level       Measured                                                     Run              Result
=========== ============================================================ ================ ========
mbt_part    SIGNOFF PASS, 29 checks, record written                      part-signoff-7   PASS
mbt_top     SIGNOFF PASS, 30 checks, record written                      top-signoff-7    PASS
mbt_part    SIGNOFF PASS with the release bars, 30 checks, record 19 of  part-release-2   PASS
            19
mbt_top     SIGNOFF PASS with the release bars, 31 checks, record 20 of  top-release-1    PASS
            20
=========== ============================================================ ================ ========

ECO 1, Release 1.1
------------------

The status-capture ECO on the released top (``runs/eco-2.rst``), judged by
its own configuration, ``signoff/mbt_top_eco.toml``, with the same locked
limits, the release layout as the frozen start and the partition as a black
box on part-release-2. eco-1 (``runs/eco-1.rst``) had failed the target on
rerouted nets with 146; eco-2 routes the touched nets with every other wire
held.

=============================================== ========================= ============================================ ================ ========
Item                                            Limit                     Measured                                     Run              Result
=============================================== ========================= ============================================ ================ ========
New step fails on the Release 1.0 RTL           fails                     ``0x0000_0001`` read where ``0x009e_5081``   eco-bench-1      PASS
                                                                          is due
New step and every run pass on the patched RTL  pass                      13 of 13 runs                                eco-bench-1      PASS
Frozen: ports, pins, pin order, outline, base   unchanged                 5 of 5                                       eco-2            PASS
layers (frozen)
Cells added, removed, moved (goals)             0 each                    0, 0, 0 (and 0 resized)                      eco-2            PASS
Nets rerouted (goals)                           at most 40                33 (the project's DEF comparison: the 32     eco-2            PASS
                                                                          touched nets)
Spare cells used                                listed                    14: 3 scan flops, 4 nand2, 7 nor2            eco-2            PASS
New wires reach every pin (flow)                every pin                 32 touched nets, 0 pins unreached            eco-2            PASS
Setup and hold, every mode and corner (slack)   0 ns or better            +0.295 ns and +0.101 ns                      eco-2            PASS
Equivalence to the patched RTL (equiv, rtl)     proved                    6 and 7 items; rtl: 359 of 19,749 points     eco-2            PASS
                                                                          rest on 20,000 random cycles
Crossings with the returned level (crossings)   all listed                10 of 10 items                               eco-2            PASS
Gate-level runs with the parked-tck step        every run passes          24 of 24 (gatesim); bist_tck_stopped,        eco-2            PASS
(gatesim, own)                                                            bist_stopped, bist_tracking, workload        eco-2-checks
                                                                          (own gate bench)
Scan shift through every chain (own)            every bit                 20 chains, 20,532 flops, 0 wrong; the new    eco-2-checks     PASS
                                                                          flops on no chain
IR, worst rail (ir)                             1.1%                      0.82%                                        eco-2            PASS
DRC with density, antenna, LVS                  clean                     clean; the kit's extra rules not run, as     eco-2            PASS
                                                                          at the release
Whole sign-off of the ECO, record               SIGNOFF PASS              31 checks pass, record written               eco-2            PASS
Release run of the ECO                          SIGNOFF PASS              32 checks pass, record 20 of 20              eco-release-1    PASS
Hand-off views of the ECO (make eco-views       five checks pass          GDS, LEF, constraints at 18 mode corners,    eco-views-2      PASS
eco-check-views)                                                          models within -0.046/+0.040 ns of flat
=============================================== ========================= ============================================ ================ ========

Compact derivative, Release 2.0
-------------------------------

The derivative laid out anew from the patched netlist on Release 1.0's
partition (``runs/compact-plans.rst``, ``runs/compact-cuts.rst``), judged by
its own configuration, ``signoff/mbt_top_compact.toml``, with the same locked
limits, its own goal on the die area, and the partition as a black box on
part-release-2. compact-signoff-1 is its ``--record`` run on the compact-1
layout, and compact-1-checks the project's checks on the same layout.

=============================================== ========================= ============================================ ================== ========
Item                                            Limit                     Measured                                     Run                Result
=============================================== ========================= ============================================ ================== ========
Die area (goals)                                at most 6,050,000 um²     6,333,556 um² (2,081.12 x 3,043.34 um),      compact-signoff-1  OPEN
                                                                          listed in ``signoff/pending``
Strip width from the nets across it             derived                   560 um; worst cut 1,756 nets on 2,616 free   compact-cuts       PASS
                                                                          tracks (67.1%); four plans at the goal's
                                                                          outline overflowed
Setup, every mode and corner (slack)            0 ns or better            +0.117 ns (func and bist, slow corner)       compact-signoff-1  PASS
Hold, every mode and corner (slack)             0 ns or better            +0.114 ns (fast corner, every mode)          compact-signoff-1  PASS
Port budgets, slew, capacitance, fanout, port   as Release 1.0            28 of 28 items                               compact-signoff-1  PASS
buffers (electrical)
Static IR, peak window, taps on the new edges   1.1% at 1 x peak          0.869% (10.43 mV), 152.6 mW                  compact-signoff-1  PASS
(ir, power)
Static IR, 1.25 x peak, flat with each copy     2% (24 mV), estimate      14.16 mV on VSS, 13.59 mV on VDD             compact-1-checks   PASS
(own)
DRC with density, antenna, LVS                  clean                     clean; the kit's extra rules in a run of     compact-signoff-1  PASS
                                                                          their own
Equivalence to the patched RTL (equiv, rtl)     proved                    6 and 7 items                                compact-signoff-1  PASS
Crossings (crossings)                           all listed                10 of 10 items                               compact-signoff-1  PASS
Bench, gate-level runs (bench, gatesim)         every run passes          17 of 17 and 24 of 24 items                  compact-signoff-1  PASS
Latency, interval, update (goals)               10, 4, 1,000 cycles       9, 4, 417                                    compact-signoff-1  PASS
Mutants, coverage (mutants, coverage)           85% and 70%; 90%          28 of 30, 18 of 20; 98.4% lines, 95.2%       compact-signoff-1  PASS
                                                                          branches
Scan shift through every chain (own)            every bit                 24 chains, 0 wrong                           compact-1-checks   PASS
Reset state, synchronous reset (own)            known, synchronous        0 of 9 outputs unknown; 84 registers         compact-1-checks   PASS
Flat timing, both levels (own)                  0 ns or better            setup +0.112 ns, hold +0.117 ns              compact-1-checks   PASS
Gate-level bench with BIST of ten SRAMs and     pass                      status 00000001; 009e5081 after ``tck``      compact-1-checks   PASS
``tck`` parked (own)                                                      restarts
Spares, decap, layers (own)                     150 um, 80%, layers       105.3 um, 94.5%, pass                        compact-1-checks   PASS
Floorplan targets (own)                         keep-outs, pin sides,     all met                                      compact-1-checks   PASS
                                                SRAM corners, strip
Whole sign-off, record                          SIGNOFF PASS              SIGNOFF OPEN: 29 pass, the area goal open    compact-signoff-1  OPEN
The kit's extra DRC rules, with density (drc)   clean                     862 rules, 0 markers, in 60 min              compact-drc-1      PASS
Hand-off views: GDS, abstract pins,             five checks pass          four pass; the top's models within           compact-views-1    PASS
constraints, the top's models (views checks)                              -0.050/+0.039 ns of flat
Hand-off views: the partition's models inside   40 ps optimism, 100 ps    hold 43 ps optimistic at the slow corner,    compact-views-2    OPEN
the top (views_liberty)                         pessimism                 2.2 ns of slack: the partition's clock pin
                                                                          load is lumped in the model, so each copy's
                                                                          clock arrives 40 to 46 ps late through it
=============================================== ========================= ============================================ ================== ========
