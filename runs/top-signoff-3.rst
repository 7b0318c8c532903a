Whole sign-off runs of both levels
==================================

Runs part-signoff-4 and top-signoff-3, with ``--record``, and the timing of
top-route-17 (top-timing-17).

The partition ran whole at commit d4bc027 on part-route-6, and the top ran
whole at commit aceb2ff on top-route-16. Both ran every mode and corner. The
top's run was the only sign-off run of the whole top, but it shared the
machine with the own checks (checks-final-4), the build of part-route-8 and
top-route-17, their LVS and timing runs, a DRC probe and a CI run in a fresh
clone. The out-of-memory killer had stopped the top's last whole run
(top-signoff-2) in its DRC, so 24 GB of swap were added to the machine
during this run; up to 11 GB of it were in use.

Partition, part-signoff-4
-------------------------

::

    PASS  slack        63 of 63 items passed, 194 s
    PASS  lvs          10 of 10 items passed, 574 s
    PASS  ir           2 of 2 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1364 s
    FAIL  mutants      2 of 3 items passed, 1705 s
            fail pending/*: nothing fails under the pending row mbt_part:mutants: remove the row
    OPEN  drc          3 of 5 items passed, 1979 s
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (728.64, 372.33) in mbt_part
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (728.64, 372.33) in mbt_part
    SIGNOFF FAIL mbt_part (not signed off): 26 passed; failed: mutants; open: drc

The mutant check itself passed with the project's SRAM models and the
stuck-cell BIST runs (26 of 30 and 18 of 20). Only its stale pending row
failed it, and the row was removed in commit 1d6cc73. Setup +0.770 ns and
hold +0.129 ns, power 26.13 mW, 17 figures written to ``runs/signoff.csv``.
A second whole run on part-route-7 was stopped during its DRC, so that the
top could start at once; part-route-7 differs from part-route-6 only in the
fill near the edges and in the abstract, and the top's DRC reads the
partitions' cells as placed there.

Top, top-signoff-3
------------------

Lines of the run's log at the time of this record::

    PASS  slack        69 of 69 items passed, 1002 s
    PASS  electrical   28 of 28 items passed, 986 s
    PASS  gatesim      24 of 24 items passed, 1553 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  routing      6 of 6 items passed, 2069 s
    FAIL  lvs          9 of 12 items passed, 2129 s
            fail macro/mbt_part: 1 faults at the macro's edge: a wire touches its inner Metal3 at (1496.76, 545.26)
            fail shorts: 1 shorts: _00261_ [antenna_1271/A (1533.84, 417.69)] with _00090_ [antenna_1365/A (1574.16, 470.61)]
    PASS  mutants      2 of 2 items passed, 2875 s

The worst setup slack in its timing reports is +0.266 ns (functional and
BIST modes, slow corner) and the worst hold slack +0.112 ns (fast corner).
The DRC decks density, extra1, extra2, extra4, extra5, wells and the front
end finished without a marker. The main deck's markers follow. Deck extra0
ran from 20:06 to about 23:25 and ended without a report, and deck extra3
was stopped unfinished after two hours when the session landed, so the drc
check, the levels check, the record and the verdict are not in it.

Every check but lvs, drc and levels passed, among them slack, electrical,
clocks, crossings, equivalence, bench (17 of 17), gate-level simulation (24
of 24), coverage, IR (0.24%, 2.88 mV on VSS), routing, antenna and the
mutant draws (28 of 30 and 17 of 20).

LVS found one short and one wire touching a partition's inner Metal3 at its
east edge, and the main DRC deck 356 markers of ten rules in the same
0.8 um band along the partitions' east edges, besides the 8,192 off-grid
Metal1 pins inside the kit's SRAMs (the 'tool:' row, tried again here with the
same result). The cause was the abstract of part-route-7, whose solid
obstructions hid the partition's own wires in the band; the record of the
partition edges gives the fix (part-route-8, top-route-17). A probe of the
kit's main deck on a strip along the east edges (x 1,470 to 1,520 um) found
these markers on top-route-16 and none on top-route-17:

=========== ============ ============
Rule        top-route-16 top-route-17
=========== ============ ============
M3.a        4            0
M3.b        7            0
M4.b        171          0
M5.b        1            0
M2Fil.c     8            0
M3Fil.c     77           0
M4Fil.c     1            0
M5Fil.c     71           0
V3.b        9            0
V4.b        2            0
=========== ============ ============

The probe clips the merged GDS, so its width markers at the strip's cut
edges are left out. The fill markers of top-signoff-2, where the top's wires
met the partition's fill, are gone from both.

Top-route-17, top-timing-17
---------------------------

``signoff run signoff/mbt_top.toml --only slack,electrical,clocks,routing,antenna,ir,grid,placement,macros -D build=build2``::

    FAIL  electrical   25 of 28 items passed, 3378 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap23240/X 322.6 fF (at most 300)
    FAIL  slack        67 of 69 items passed, 3380 s
            fail setup/func/slow_1p08V_125C: -0.044167 ns (at least 0), u_regs.op_addr[12]$_DFFE_PP0P_/Q to u_regs.ack_rdata[6]$_DFFE_PP_/D; 1 of 13168 endpoints miss, by 0.04417 ns in all
    PASS  routing      6 of 6 items passed, 4534 s
    PASS  ir           2 of 2 items passed, 4922 s
    PASS  clocks       33 of 33 items passed, 5223 s

The same endpoint misses in the BIST mode, and the same pin in all three
modes. The flow read +0.124 ns on its own extraction. Hold is +0.088 ns and
IR 0.27%. The fix is the sign-off ECO stage on these parasitics, which was
not run in this session.
