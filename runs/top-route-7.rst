Top on the partition of 52%, the strip and metal fill
=====================================================

Runs top-route-7 to top-route-10 took the top through the flow on the views
of part-route-4. The partition's abstract is now 1,457.0 by 741.1 um, and no
longer bars TopMetal1 over the column.

Strip width
-----------

Since TopMetal1 over the four partitions is free, two narrower strips were
tried at global route. Both failed:

============ ============ ========== ================= ============================
Run          Strip        Strip use  Die over capacity Worst square
============ ============ ========== ================= ============================
top-route-7  541.6 um     45%        10.3%             235% at (1,930, 1,372) um
top-route-8  452.5 um     55%        23.6%             1,017% at (1,815, 1,372) um
top-route-9  681.7 um     35%        3.5%, routed      122% at (2,031, 1,184) um
============ ============ ========== ================= ============================

In both failures the demand sat on Metal2 and Metal4 in the strip at
mid-height, where the partitions' results meet the combiner, while TopMetal1
carried 37% of its capacity in top-route-7. The coarse TopMetal1 pitch of
2.28 um, less the supply stripes, gives the router too few tracks to move
that wiring over the column. The strip therefore stays at 35%. It is 681.7 um
wide now, not 701.1 um, because the taller column spreads the same area over
more rows.

Timing
------

top-route-9 is the first top run whose ECO read its extracted wires back.
The routed layout missed setup by 0.209 ns, and one ECO pass left it at
-0.018 ns, because the hold buffers that followed the setup repair took back
what it had won. Fill then took it to -0.025 ns. In top-route-10 the ECO
repairs setup 50 ps beyond zero. One pass reached +0.047 ns, and after fill
the final stage reads +0.004 ns of setup and +0.117 ns of hold. No router
violation is left after detailed route or the ECO.

================ ========== ========== ========== ==============
Run              WNS        TNS        Hold       Cell area
================ ========== ========== ========== ==============
top-route-9      -0.025 ns  -0.05 ns   +0.117 ns  735,124 um²
top-route-10     +0.004 ns  0          +0.117 ns  735,202 um²
================ ========== ========== ========== ==============

Supply taps
-----------

The taller column moves the north straps and the shares of the wider core.
The final stage wrote the taps of top-route-10 to ``build/mbt_top/taps.txt``:

===== ====== ========== ========== ==========
Rail  Edge   Layer      x (um)     y (um)
===== ====== ========== ========== ==========
VDD   north  TopMetal2  364.23     3,007.36
VDD   north  TopMetal2  1,083.84   3,007.36
VDD   north  TopMetal2  1,803.45   3,007.36
VDD   south  TopMetal2  544.08     58.96
VDD   south  TopMetal2  1,623.60   58.96
VSS   north  TopMetal2  364.23     2,969.56
VSS   north  TopMetal2  1,083.84   2,969.56
VSS   north  TopMetal2  1,803.45   2,969.56
VSS   south  TopMetal2  544.08     21.16
VSS   south  TopMetal2  1,623.60   21.16
===== ====== ========== ========== ==========

Metal fill
----------

The top fills Metal1 to Metal5 with the shapes of part-fill-6 around the
partitions, and TopMetal1 and TopMetal2 with the kit's 10 x 5 um shapes over
the whole die where the layers are free. A KLayout script summed the merged
drawn and fill shapes of each metal of the merged GDS of top-route-10 over
the die (2,167.0 by 3,043.3 um), as the kit's global density rules do:

============ ========== ========== ========== ========== ========== ========== ==========
Run          Metal1     Metal2     Metal3     Metal4     Metal5     TopMetal1  TopMetal2
============ ========== ========== ========== ========== ========== ========== ==========
top-route-10 43.1%      38.4%      37.2%      44.2%      43.3%      45.4%      46.5%
============ ========== ========== ========== ========== ========== ========== ==========

Every metal lies between the kit's minimum (35% for Metal1 to Metal5, 25% for
the top metals) and its maximum (60% and 70%). These are estimates. The kit's
density deck was started on the same GDS and was still in its 800 um window
rules when this record was written, so its global figures, the window rules
and the top's Activ density were not read.
