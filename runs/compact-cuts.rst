Compact top: nets across the strip and the width they give
===========================================================

``make compact-cuts`` runs ``scripts/cut_count.py`` on Release 1.0's signed-off top (``build/mbt_top/6_eco.def``)
and on the derivative's placed and repaired layout (``build/compact/3_2_repair.def``). A net crosses a cut when its
pins lie on both sides of it, with a partition's pins taken where its abstract has them. Nets are counted by the
partition interface that they belong to, through the slices' registers and any buffers, and the rest as the top's
own. The free tracks are the vertical tracks of Metal2, Metal4 and TopMetal1 east of the column, less the supply
stripes and any SRAM across the cut. ``make compact-cuts-bad`` counts a copy with one partition taken out, which
fails as it must.

Release 1.0
-----------

======================= ====== ====== ====== ====== ====== ====== ====== ======
Cut (y)                 psum   corr   dwell  cfg    bist   scan   top    total
======================= ====== ====== ====== ====== ====== ====== ====== ======
part0 / part1 (2,291)   10     153    73     281    26     63     1,046  1,652
part1 / part2 (1,527)   42     336    50     228    42     38     990    1,726
part2 / part3 (763)     51     214    32     181    35     34     1,091  1,638
======================= ====== ====== ====== ====== ====== ====== ====== ======

============== ============== ============== ============== =====================
Cut            Metal2 strip   Metal4 strip   TopMetal1      TopMetal1 over the
               wires / free   wires / free   strip          column
============== ============== ============== ============== =====================
part0 / part1  662 / 1,488    939 / 1,488    71 / 227       4 / 639
part1 / part2  655 / 1,488    998 / 1,488    71 / 227       8 / 639
part2 / part3  631 / 1,488    959 / 1,488    59 / 227       7 / 639
============== ============== ============== ============== =====================

The strip east of the column is 714.3 um here, the 20 um channel included, with 3,203 free vertical tracks, 4.48
per um. The routed wires across each cut equal the nets across it to within a few, so each crossing net takes
one track, and the worst cut (mid-height, 1,726 nets) uses 54% of them. The top's own nets are the larger part:
the Kalman filter spans the cut between ``u_part0`` and ``u_part1`` with 410 of its nets, and the dwell control
unit spans the cut between ``u_part2`` and ``u_part3`` with 603. Of the interfaces, the correlation results and
the configuration bus are the largest at every cut. The release's congestion picture
(``runs/compact/congestion-release.png``) has its crowded gcells on the vertical layers in the strip's western
half, from the mid-height cut down to the lowest one, which is where the count is highest.

TopMetal1 over the column has 639 free tracks at each cut and carries 4 to 8 wires. The partitions' abstract
blocks Metal1 to Metal5, so a top wire reaches TopMetal1 there only through the horizontal layers of the 22 um
channels, and the router does not go that way.

Width
-----

The tracks are counted from the column's east edge to the die's, over the 20 um channel, the strip and the 4 um
margin. The global-route trials (``runs/compact-plans.rst``) passed where the worst cut's nets took at most 67.1%
of its free tracks (h560e, h580e) and failed at 67.8% (h540e) and above. With the release's 1,726 nets at the
worst cut, 67% needs 1,726 / (0.67 x 4.48) = 575 um east of the column, a strip of 551 um beyond the channel and
the margin. The derivative takes 560 um (trial h560e: 1,756 nets at its worst cut, 67.1% of 2,616 tracks).

The goal of 6,050,000 um2 allows a strip of at most 466.5 um, 490.5 um east of the column, with about 2,197 free
tracks, of which 67% is 1,472 nets: 254 fewer than cross the release's worst cut.

The derivative
--------------

The derivative's placed layout, build/compact at 560 um:

======================= ====== ====== ====== ====== ====== ====== ====== ======
Cut (y)                 psum   corr   dwell  cfg    bist   scan   top    total
======================= ====== ====== ====== ====== ====== ====== ====== ======
part0 / part1 (2,291)   14     183    51     257    20     55     1,176  1,756
part1 / part2 (1,527)   29     361    39     235    43     29     977    1,713
part2 / part3 (763)     51     205    26     190    35     29     1,149  1,685
======================= ====== ====== ====== ====== ====== ====== ====== ======

Free tracks: 1,216 on Metal2, 1,216 on Metal4 and 184 on TopMetal1 at each cut, 2,616 in all.

What would cut the demand
-------------------------

No floorplan plan reached 1,472 (``runs/compact-plans.rst``). Changes to the RTL would, and were not made here:

- The correlation results of a partition sent in two beats of 40 bits (I, then Q) in place of 80 bits at once.
  The 80 data bits are most of the 183 to 361 correlation nets at each cut, so about 80 to 170 fewer nets cross.
- One configuration read word shared down the column, each slice passing on the word from the partition north of
  it ORed with its own (only the addressed partition answers). The read data of two partitions crosses the middle
  cut today (128 nets of the 235), and would take 64, so about 60 to 100 fewer nets cross.
- The Kalman filter's configuration words (time step, noise and initial covariance, ten words of 32 bits) held in
  the filter's own unit rather than in the register file, which removes the 52 to 63 nets between the two at the
  cuts.

Together about 200 to 330 fewer nets at the worst cut, against the 254 to 284 that the goal's strip asks for.
