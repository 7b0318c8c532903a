Compact derivative: layout, sign-off and release (compact-1)
=============================================================

compact-1 is ``make compact`` and ``make compact-eco`` at the settings of ``flow/compact/plan.tcl`` (strip 560 um,
partitions in R0, SRAMs at the strip's ends, placement density 0.60, no regions), 4 threads, in a copy of
eco-clean-1's build folder, from the patched netlist (``build/eco/synth.v``). It is trial h560e made again with the
plan's defaults and came out the same: 757,971 um² of cells and 131,652 instances at the final stage.

Layout
------

========== ========== ========== ========== ============ ============================================
Stage      Setup      Hold       Router     Rows used    Note
========== ========== ========== ========== ============ ============================================
3_2_repair +0.319 ns  +0.100 ns  -          43.3%        after the tree and repair
4_1_grt    -0.193 ns  +0.089 ns  -          -            no congestion error; 6.9% of the die above
                                                         100%, worst gcell 141%
5_2_eco    +0.080 ns  +0.117 ns  0          45.9%        routed, two ECO passes on extracted wires
final      +0.060 ns  +0.117 ns  0          45.9%        filled
6_eco      +0.112 ns  +0.117 ns  0          45.9%        sign-off ECO stage on the sign-off extraction:
                                                         ports buffered, 143 touched nets rerouted
========== ========== ========== ========== ============ ============================================

The flow's figures are its own extraction's. Setup reads worse at global route than after the tree, as in the
release, and the routed stages recover it. The sign-off ECO stage started from +0.073 ns on the sign-off
extraction.

Sign-off
--------

compact-signoff-1, ``make compact-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, 33 min::

    PASS  slack        72 of 72 items passed, 254 s
    PASS  electrical   28 of 28 items passed, 252 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  lvs          11 of 11 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1950 s
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mbt_top_compact (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The open goal is the die area, 6,333,556 um² against at most 6,050,000 um², the row in ``signoff/pending``. The
record was committed as 61f9547. Three mutants survive in the patched top (28 of 30, 18 of 20 on control), the
same bench as Release 1.1's; the bench is held unchanged in this job.

Release run
-----------

compact-release-1, ``make compact-release SIGNOFF_JOBS=8`` at commit 61f9547 on the same layout, 36 min::

    PASS  drc          3 of 3 items passed, 2150 s
    FAIL  goals        4 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL mbt_top_compact (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

A release allows nothing open, so the area goal that the record run left open fails here; every other check
passes, and the record matches in all 20 figures. The kit's extra DRC rules ran in a run of their own on the same
GDS (compact-drc-1, ``runs/compact-drc-1.txt``): 862 rules with density, no marker, 60 min.

Before and after
----------------

Release 1.0's figures are top-release-1's (and release-1's own checks); the derivative's are compact-signoff-1's
and compact-1-checks'.

================================== ====================== ======================
Figure                             Release 1.0            Release 2.0
================================== ====================== ======================
Die                                2,211.68 x 3,043.34 um 2,081.12 x 3,043.34 um
Die area                           6,730,894 um²          6,333,556 um² (-5.9%)
Strip width                        691.6 um               560.0 um
Rows used, after repair            32.8% (top-route-14)   43.3%
Rows used, routed (flow)           37.2% (closing-1)      45.9%
Wire length (sign-off)             5.46 m                 5.72 m
Setup, slow corner                 +0.298 ns              +0.117 ns
Hold, fast corner                  +0.101 ns              +0.114 ns
Power, peak window                 156.4 mW               152.6 mW
IR, top's own, 1 x peak            0.82%                  0.869%
IR, flat, 1.25 x peak (estimate)   13.39 mV (1.12%)       14.16 mV (1.18%)
Spare reach, top                   104.3 um               105.3 um
Decap in free sites, top           95.8%                  94.5%
Worst cut, nets / free tracks      1,726 / 3,203 (54%)    1,756 / 2,616 (67.1%)
================================== ====================== ======================

The derivative's setup margin is 0.18 ns smaller: its paths cross a fuller strip, and global route read them
0.5 ns worse than the release's before repair. Its power is 3.8 mW lower, mostly in the top's shorter wires,
and its IR a little higher, from the same current on a grid 131.5 um narrower.
