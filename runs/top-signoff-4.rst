Whole sign-off runs part-signoff-5 and top-signoff-4
=====================================================

The sign-off command ran whole, in every mode and corner and with
``--record``, first on the partition and then alone on the top:

- part-signoff-5: commit fc86728, layout part-route-8, 6 cores, about 34
  minutes;
- top-signoff-4: commit 30274c7, layout top-eco-4 (the sign-off ECO of
  top-route-17, judged with ``-D layout=6_eco``), 8 cores, 1 h 24 min.
  The project's own checks (checks-final-5), a sign-off extraction of
  top-route-17 and a CI run in a fresh clone shared the machine with it.

The top's configuration leaves out the kit's extra DRC rules from commit
fc86728 on, because their front-end deck ended without a report after more
than three hours on the flat top in top-signoff-3. The command notes it in
the drc check. The main deck, the density rules and the well rules ran.

Partition, part-signoff-5
-------------------------

Verdict SIGNOFF OPEN: 27 checks pass, and drc fails only the two rows in
``signoff/pending``::

    OPEN  drc          3 of 5 items passed, 2036 s
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (728.64, 372.33) in mbt_part [open: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (728.64, 372.33) in mbt_part [open: ...]
    SIGNOFF OPEN mbt_part (not signed off): 27 passed; open: drc; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup +0.770 ns (slow corner), hold +0.129 ns (fast corner), IR
0.12% (1.40 mV), power 26.13 mW, lines 99.6% and branches 98.7%, mutants 26
of 30 and 18 of 20. They equal those of part-signoff-4, since the partition's
netlist and cells are those of part-route-6; only its edges differ.

Top, top-signoff-4
------------------

Verdict SIGNOFF OPEN: 27 checks pass; drc, lvs and levels are open, each on
its row in ``signoff/pending``::

    PASS  slack        69 of 69 items passed, 395 s
    PASS  electrical   28 of 28 items passed, 390 s
    OPEN  lvs          11 of 12 items passed, 1818 s
            error inside/mbt_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first [open: ...]
    PASS  routing      6 of 6 items passed, 2278 s
    PASS  ir           2 of 2 items passed, 2539 s
    PASS  mutants      2 of 2 items passed, 3181 s
    OPEN  drc          3 of 4 items passed, 5033 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (782.09, 2953.72) in mbt_top, ... and 8189 more [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    OPEN  levels       0 of 1 items passed, 0 s
            fail mbt_part: build/signoff/mbt_part/report.json says OPEN [open: ...]
    SIGNOFF OPEN mbt_top (not signed off): 27 passed; open: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Figures from its report:

- setup +0.051 ns (functional and BIST modes, slow corner), hold +0.107 ns
  (fast corner, every mode), 48,948 timed endpoints;
- IR 0.66% on VDD (7.94 mV) and 0.73% on VSS (8.78 mV) from the five taps
  per rail, against 1.1%; the power check counts each partition with the
  26.13 mW of its own run, 134.3 mW in all;
- mutants 28 of 30 and 17 of 20; lines 98.4% and branches 95.2%;
- cell area 757,124 um2, die 2,212.6 x 3,043.3 um, 0 router markers.

What it decided
---------------

- The fixes at the partitions' edges hold in a whole run: LVS passes every
  item but the partition's inside, where top-signoff-3 had a short and a
  wire on a partition's Metal3, and the main deck found none of the 356
  band markers of top-signoff-3. Its only markers are the 8,192 off-grid
  Metal1 pins inside the kit's SRAMs within the partitions, the 'tool:' row,
  tried again here with the same result.
- The sign-off ECO stage closes the top's last setup and capacitance misses
  on the sign-off parasitics, and nothing else fails in the whole run.
- With the extra rules left out, a whole top run takes under an hour and a
  half on 8 cores, so it fits beside other work.

make signoff-top, top-signoff-5
-------------------------------

``make signoff-top`` then ran from end to end on the same build, at commit
8c07ef7, with 8 cores: the sign-off extraction of
top-route-17 (286 s), the ECO stage, which gave a layout of the same size
and the same flow figures as top-eco-4, and the whole run on it. Verdict
SIGNOFF OPEN, 28 checks pass; drc, lvs and levels are open on the same
pending rows, and the record check found all 20 figures equal to those that
top-signoff-4 wrote::

    OPEN  drc          3 of 4 items passed, 4956 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN mbt_top (not signed off): 28 passed; open: drc, lvs, levels; not applicable: frozen, rebuilt, faults

Extra rules probe
-----------------

To see whether the kit's extra rules could run on the top at all, its
maximal deck ran outside the sign-off command on ``6_eco.gds`` in KLayout's
deep mode with 6 threads (a probe, no sign-off). It used one core, reached
4.5 GB and had reported no rule after 2 h 4 min, when it was stopped at
landing. No result of the extra rules at the top exists.
