Closing runs closing-1, part-signoff-6 and top-signoff-6
========================================================

All ran on commit 851cab4, from a clean clone with an empty build
folder, on one machine of 15 cores.

closing-1: make signoff
-----------------------

``make signoff THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS="--release --record"``
built both levels from the committed files in 29 minutes: synthesis,
layout and fill of the partition, its sign-off extraction and timing views
(one session a corner), the top's layout, the sign-off extraction of the
routed top, the ECO stage, the top's GDS, the hand-off views of both levels
and the project's own checks. The two whole sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command does not take ``--release`` with ``--record``: the record is
written by a run of its own, and a release run then compares with it. So
the whole runs were made again on the same build, each with ``--record``
alone (part-signoff-6 and top-signoff-6 below). No release run was made.

Flow figures of the build (the flow's own extraction):

- partition ``final``: setup +0.901 ns, hold +0.135 ns, cell area
  444,780 um2, 68,035 instances, utilization 52.5%;
- top ``final``: setup +0.321 ns, hold +0.116 ns; the ECO stage on the
  sign-off extraction buffered 25 ports and one reset synchronizer stage,
  rerouted 88 nets with 0 router violations, and left ``6_eco`` at setup
  +0.322 ns and hold +0.116 ns, cell area 761,164 um2.

These equal the figures of an earlier build at commit e40d6f7 with the same
thread count, so the flow repeats.

The own checks ran on the partition's ``final`` and the top's ``6_eco``
layouts and all passed (``runs/closing-1-own-checks.txt`` holds their
summary lines):

=============== ======================================================================
Check           Figure
=============== ======================================================================
utilization     partition 52.2% (target 52% +/- 2)
spares          partition 312 of 259 needed, reach 102.5 um; top 804 of 427, reach
                104.3 um (limit 150 um); three kinds at each level
decap           92.7% and 95.8% of free sites (at least 80%)
layers          partition signals on Metal1 to Metal5; top on Metal1 to TopMetal1;
                supply on the planned layers
scan_shift      partition 4 chains, 3,600 flops; top 20 chains, 20,532 flops; 0 wrong
reset_state     0 of 6 partition and 0 of 9 top outputs unknown after reset
flat_timing     slow setup +0.322 ns, fast hold +0.116 ns, every mode (flow
                extraction)
flat_ir         13.24 mV on VDD, 13.69 mV on VSS at 1.25 x peak (limit 24 mV),
                estimate at the typical corner; partition 30.5 mW
gate_bench      BIST status 00000001 over all ten SRAMs; latency 9, interval 4,
                update 417 cycles on the final netlists
sync_reset      84 crossing registers, none with an asynchronous reset
=============== ======================================================================

part-signoff-6
--------------

``signoff run signoff/mbt_part.toml -j 14 --record`` on the partition of
closing-1, 22 minutes. Verdict::

    PASS  drc          3 of 3 items passed, 1296 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mbt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.990 ns (slow corner), hold +0.138 ns (fast corner), 26,449
timed endpoints, power 29.64 mW in the peak window (130,217 to 131,742 ns),
IR within its limit, synthesized cells 20,733, cell area 444,780 um2, die
1,074,300 um2 (goal at most 1,074,400), mutants 26 of 30 and 19 of 20 with
the survivors argued in the verification plan. The run wrote the
partition's rows of ``runs/signoff.csv``.

top-signoff-6
-------------

``signoff run signoff/mbt_top.toml -j 14 -D layout=6_eco --record`` on the
top's ECO layout of closing-1, after part-signoff-6 had passed on the same
partition GDS; 59 minutes. Verdict::

    PASS  lvs          11 of 11 items passed, 1777 s
            note: black boxes, not checked inside: mbt_part (passed in .../signoff/mbt_part/report.json)
    PASS  drc          3 of 3 items passed, 3537 s
            note: black boxes, not checked inside: mbt_part (passed in .../signoff/mbt_part/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mbt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup +0.298 ns (func and bist, slow corner, ``u_regs.state[2]`` to
``u_regs.ack_rdata[18]``), hold +0.101 ns (fast corner, BIST address into
the beam-state SRAM), IR 0.77% on VDD and 0.82% on VSS from the ten taps,
power 156.4 mW of which 118.5 mW the four partitions, DRC 0 markers with
the density rules over the merged die, LVS of 164,148 instances, mutants 28
of 30 and 18 of 20, lines 98.4% and branches 95.2%, latency 9, interval 4,
update 417 cycles, die 6,730,894 um2, 29,148 logic cells.

The three rows that the top carried before (off-grid pins, the partition's
inside at LVS, levels) are gone, as the partition now passes on the same
GDS. This run did not time the routed top before the ECO stage on the sign-off
extraction; the flow read +0.321 ns there, and on the earlier build
top-route-19 the command had read +0.305 ns before the ECO (top-timing-19).

part-release-1
--------------

``signoff run signoff/mbt_part.toml -j 14 --release`` in a clean checkout
of commit 7d7991e (the record of part-signoff-6 and top-signoff-6 committed;
the design files equal 851cab4's) on the same build, 10 minutes. Verdict::

    PASS  drc          3 of 3 items passed, 616 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mbt_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run of the top was not made: a whole top run takes about an
hour, and it did not fit in the time left. The top therefore has SIGNOFF
PASS from its ``--record`` run but no release verdict.

ci-1
----

``env -u HOME bash .ci/run`` in a fresh clone of 851cab4: all seven steps
passed in 19 min 23 s, beside the other runs.
