Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
a77291a, with ``build`` linked to an empty folder. It synthesized and laid out
both levels, wrote their views and GDS, ran the sign-off command whole on the
partition (part-signoff-3) and then on the top (top-signoff-2), in every mode
and corner, and then the project's own checks on the final layouts and
netlists. The layouts came out identical to part-route-5 and top-route-14:
the final netlists of both levels have the same checksums.

The bench of that commit is the one before the stuck-cell and long-dwell
steps, so the mutant figures below are those of the older bench. The runs
``build/so/bench_top2`` and ``build/so/bench_part2`` repeated the bench,
gate-level, coverage and mutant checks with the current bench on the same
netlists.

Partition, part-signoff-3
-------------------------

26 checks pass. The verdict is FAIL because of the record check, whose
figures moved with the new spares (setup slack 0.770 ns against 0.993 ns
recorded) and which had no bench figures yet::

    PASS  slack        63 of 63 items passed, 943 s
    PASS  lvs          10 of 10 items passed, 864 s
    PASS  ir           2 of 2 items passed, 1424 s
    OPEN  mutants      1 of 2 items passed, 1861 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    OPEN  drc          3 of 5 items passed, 2234 s
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (728.64, 372.33) in mbt_part
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (728.64, 372.33) in mbt_part
    FAIL  record       9 of 11 items passed, 0 s
            fail setup_slack_ns: 0.76957, recorded as 0.9926 (within 0.15)
    SIGNOFF FAIL mbt_part (not signed off): 26 passed; failed: record; open: mutants, drc

Figures: setup +0.770 ns and hold +0.129 ns over every mode and corner, IR
0.117% (1.40 mV), power 26.13 mW at the workload, 20,733 synthesized cells,
442,443 um² of placed cells, clock skew 0.148 ns, 98.9% of lines and 98.1% of
branches covered.

Top, top-signoff-2
------------------

    PASS  slack        69 of 69 items passed, 392 s
    PASS  electrical   28 of 28 items passed, 376 s
    PASS  clocks       33 of 33 items passed, 610 s
    PASS  gatesim      24 of 24 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1455 s
    OPEN  lvs          11 of 12 items passed, 1769 s
            error inside/mbt_part: nothing shows that this macro is clean: give its SPICE as netlist,
            or give its gds and sign that off first
    PASS  routing      6 of 6 items passed, 2281 s
    FAIL  mutants      2 of 3 items passed, 3160 s
            fail pending/*: nothing fails under the pending row mbt_top:mutants: remove the row

The mutant check itself passed (survivors 0, 9, 29 and 32 of the
all-modules draw); only the stale pending row failed it, and that row was
removed in the next commit. The equivalence check of the top passed with a
note that 355 of 19,740 compare points rest on 20,000 random cycles rather
than a proof.

Runs on the same layouts after the clean checkout
-------------------------------------------------

The main tree's ``build`` took copies of the same layouts (identical
netlists) for these runs.

============== ===========================================================
Run            Result
============== ===========================================================
bench-top-2    bench 17 of 17, gatesim 24 of 24, coverage and mutants pass
               with the stuck-cell bench (28 of 30, 17 of 20)
bench-part-2   bench 15 of 15, gatesim 24 of 24, coverage and mutants pass
               (26 of 30, 18 of 20)
part-record-2  bench, size, structure, placement, routing, slack and power
               pass; 14 figures renewed in ``runs/signoff.csv``
checks-final-2 all ten own checks pass (``make own-checks CHECK_STAGE=final``)
============== ===========================================================

Lines of checks-final-2::

    CHECK flat_timing PASS func slow setup +0.285 ns (TNS 0.000) hold +0.329 ns; func fast setup +2.426 ns
            (TNS 0.000) hold +0.111 ns; shift slow setup +3.386 ns ...
    CHECK flat_ir PASS activity window 130217 ns to 131742 ns; mbt_part 30.4 mW, own drop VDD 1.51 mV,
            VSS 1.10 mV at 1 x peak; VDD 13.02 mV, VSS 13.44 mV at 1.25 x peak (limit 24 mV)
    CHECK spares PASS mbt_part 312/256 spares, 3 kinds, reach 102.5 um; mbt_top 804/418 spares, 3 kinds, reach 102.4 um
    CHECK scan_shift PASS mbt_part 4 chains, 3600 flops, 0 chains wrong; mbt_top 20 chains, 20532 flops, 0 chains wrong
    CHECK gate_bench PASS bist_tracking BIST status 00000001; workload latency_cycles 9 beam_interval_cycles 4 update_cycles 417

The flat IR drop fell from 14.24 mV (checks-final-1, top-route-10) to
13.44 mV once the top's stripes sat on the partitions' centre lines.

The stuck-cell steps of bench-top-2 and bench-part-2 bound a module into the
kit's SRAM models. The CI run of commit 75295c1 then failed the design check
(``fail bench/inside: 2 places where the bench reaches inside the design:
tb/mbt_tb.sv:55 bind RM_IHPSG13_1P_256x64_c2_bm_bist, ...``), so those steps
were taken out and the checks run again (bench-top-3: design, bench, coverage
and mutants pass, 26 of 30; bench-part-3: 23 of 30, below the bar of 26).

The top's LVS named the partition's inside as unchecked, because no partition
run passes DRC. The partition's views now include its cell netlist
(``mbt_part.cdl``, written by the router from the final layout, decap
included, with the SRAM as a black box), which the top's configuration gives
as the partition's netlist. A first run of the top's LVS with it
(lvs-top-1) stopped on the SRAM subcircuit, which the netlist then lacked. In
the second (lvs-top-2) Magic had not finished extracting the partition after
60 minutes, so the configuration no longer gives the netlist, and the view
stays for a later run with more patience.

The top's run did not finish. The kernel's out-of-memory killer stopped one
DRC deck (``extra0``) at about 15:09 and the sign-off process itself at about
16:50, while other runs of the sign-off command (the LVS runs above and the
bench and mutant runs) shared the machine's 48 GB with it. The checks
reported above had finished by then; drc, record and levels were never
judged. The DRC decks that had finished wrote their markers: the main deck
(3,335 s) listed 8,192 ``metal1_pin_Offgrid``
markers, all inside the outlines of the eight partition SRAMs (the kit's
view), and 100 fill spacing markers (``M2Fil.c`` to ``M5Fil.c``) and 3
``M5.e`` markers at the partitions' edges, where the top's wires and vias
reach the partitions' pins and meet the partitions' own fill and metal.
The front-end, wells, density and extra decks 1, 2, 4 and 5 listed none;
deck 0 was killed and deck 3 was stopped unfinished. Those rows stand in the
pending list. ``make signoff`` ended with exit 2, after the own checks, all of
which passed in that run (the same figures as checks-final-2).
