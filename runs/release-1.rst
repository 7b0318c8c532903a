Release 1.0 runs: closing-2 and release-1
==========================================

Both ran in one clone with one build folder, on one machine of 15 cores.
closing-2 started from an empty build folder at commit e5b7982. Its record
was committed as eddbb3a, which differs from e5b7982 in the project's checks
(the flat IR check now gives each partition copy its own power, the IR maps,
documents) and in the record, and in no file that a layout stage reads.
release-1 ran at eddbb3a on closing-2's build, so it judged the very
layouts that closing-2 built.

closing-2: make signoff with --record
-------------------------------------

``make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` built both
levels, the sign-off extraction and ECO stage of the top, the hand-off views
and their checks, ran both whole runs with ``--record`` and the own checks,
and exited 0 after 53 minutes.

The flow repeated the layouts of closing-1: partition ``final`` setup
+0.901 ns and hold +0.135 ns, 68,035 instances; top ``6_eco`` setup
+0.322 ns and hold +0.116 ns, cell area 761,164 um2, 164,148 instances.

part-signoff-7 gave SIGNOFF PASS, 29 checks, with the kit's extra DRC rules
(setup +0.990 ns, hold +0.138 ns, power 29.64 mW, 20,733 synthesized cells).
top-signoff-7, in 29.5 minutes at ``-j 8``, gave::

    PASS  drc          3 of 3 items passed, 1762 s
            note: black boxes, not checked inside: mbt_part (passed in .../signoff/mbt_part/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mbt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal top-signoff-6's: setup +0.298 ns, hold +0.101 ns, IR
0.77% on VDD and 0.82% on VSS, power 156.4 mW (118.5 mW in the
partitions), 0 DRC markers over 590 rules with density, LVS clean, mutants
28 of 30 and 18 of 20, lines 98.4% and branches 95.2%, 29,148 logic cells.
The record changed in one figure: the top now times 48,944 endpoints, four
fewer than before. Those were antenna diode pins that the functional bound
on ``rst_n`` ended at, and scan shift now budgets ``rst_n`` as a tester input
instead.

views-3, the view checks inside closing-2, all passed:

============================ ==================================================================
Check                        Result
============================ ==================================================================
views_gds                    both GDS equal the judged files
views_lef                    395 partition pins and 427 top pins match the netlists
views_sdc                    18 of 18 constraint files read back at every corner
views_liberty                partition model against flat, func and shift at three corners:
                             setup -0.042 to +0.035 ns, hold -0.039 to +0.040 ns
views_top_model              top models of func and shift against flat at three corners:
                             setup -0.046 to +0.035 ns, hold -0.039 to +0.034 ns
============================ ==================================================================

The own checks passed with the figures of closing-1, the flat IR check still
in its earlier form (each copy at ``u_part0``'s power: 13.24 and 13.69 mV).

release-1: the release runs
---------------------------

At eddbb3a, on closing-2's build, ``make release THREADS=6
SIGNOFF_JOBS=11`` ran the two ``--release`` runs, the partition first.
Beside it, ``make own-checks`` with the final layouts and ``make
check-views`` ran the project's checks of that commit.

part-release-2, 6.7 minutes::

    PASS  drc          3 of 3 items passed, 399 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mbt_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

top-release-1:

top-release-1, 27.5 minutes at ``-j 11``, after part-release-2 had passed
on the same GDS::

    PASS  lvs          11 of 11 items passed, 939 s
            note: black boxes, not checked inside: mbt_part (passed in .../signoff/mbt_part/report.json)
    PASS  drc          3 of 3 items passed, 1645 s
            note: black boxes, not checked inside: mbt_part (passed in .../signoff/mbt_part/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mbt_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal top-signoff-7's, item by item: setup +0.298 ns, hold
+0.101 ns, recovery +1.216 ns, removal +0.424 ns, IR 0.77% and 0.82%,
156.4 mW, mutants 28 of 30 and 18 of 20.

The command leaves the kit's extra DRC rules out of a release of more than
10,000 cells, at both levels; the partition's record run above kept them
and passed. The own checks of eddbb3a:

=============== ======================================================================
Check           Figure (release-1)
=============== ======================================================================
utilization     partition 52.2% (target 52% +/- 2)
spares          partition 312 of 259 needed, reach 102.5 um; top 804 of 427, reach
                104.3 um (limit 150 um)
decap           92.7% and 95.8% of free sites (at least 80%)
layers          on the planned layers at both levels
scan_shift      partition 4 chains, 3,600 flops; top 20 chains, 20,532 flops; 0 wrong
reset_state     0 of 6 partition and 0 of 9 top outputs unknown after reset
flat_timing     slow setup +0.322 ns, fast hold +0.116 ns, every mode (flow
                extraction)
flat_ir         13.19 mV on VDD, 13.39 mV on VSS at 1.25 x peak, at ``u_part2``
                (limit 24 mV), estimate; copies at 30.54, 30.34, 30.38 and
                30.26 mW, own drops 1.48 to 1.51 mV (VDD), 0.89 to 1.09 mV (VSS)
gate_bench      BIST status 00000001 over all ten SRAMs; latency 9, interval 4,
                update 417 cycles on the final netlists
sync_reset      84 crossing registers, none with an asynchronous reset
views           the five view checks pass with views-3's figures
=============== ======================================================================

``runs/release-1-own-checks.txt`` holds the summary lines. ``make
ir-maps`` then drew ``doc/ir_map_mbt_part.png`` and ``doc/ir_map_mbt_top.png``
from a run of the flat IR check on the same layouts, and ``make pictures``
redrew the layout pictures.

What was not run
----------------

The kit's extra DRC rules did not run in the release runs of either level.
The partition's record run (part-signoff-7) ran them and passed, and the
top's configuration leaves them out in every run. ``make check-views-bad``
and ``make own-checks-bad`` were not repeated on this build; they last ran
on the same layouts in the working build of this session (views-bad-3:
every damaged view fails).
