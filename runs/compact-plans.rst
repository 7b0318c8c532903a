Compact top: floorplan plans at global route
=============================================

Each trial took the compact derivative from the patched netlist through placement, the clock tree, repair and
global route (``make compact-grt COMPACT=build/trials/NAME`` with the settings below, 4 threads). It was judged on
the router's overflow (the share of the die whose gcells ask for more than detailed routing can fill, and the
worst gcell), the routed wire length, the share of Metal2, Metal4 and TopMetal1 in use, and setup at the slow
corner after the tree and repair (``3_2_repair``, with scan, clock gates, OCV and uncertainty). A trial that ends
in the router's congestion error (GRT-0116) fails. The congestion pictures show each crowded gcell over the die,
blue under 90%, yellow to 100%, orange to red above, with the blocks' outlines.

Release 1.0's top (``build/mbt_top``, strip 691.6 um, rows 32.8% full) for reference: wire length 6.81 m,
1.7% of the die over, worst 118%, Metal2 47%, Metal4 53%, TopMetal1 17%, global route passes.

Plans at the target outline
---------------------------

A strip of 462 um gives a die of 1,983.2 x 3,043.3 um, 6,035,552 um2, under the goal of 6,050,000 um2.

===== ============================================ ======= ====== ========= ========= ========= ===== ===== =====
Trial Plan                                         Rows    Setup  Wire      Over      Worst     M2    M4    TM1
===== ============================================ ======= ====== ========= ========= ========= ===== ===== =====
p1    SRAMs at the strip's ends, soft blockages     52.4%  +0.288  8.20 m    15.4%     491%      76%   75%   41%
      over the port rows and channels, density
      0.65 above the rows' use
p1m   p1 with ``u_part0`` and ``u_part1`` mirrored  52.3%  +0.317  8.41 m    17.4%     484%      79%   77%   45%
      (MX), result pins toward mid-height
p2    p1 with every unit in a region by query:      56.1%  +0.390  9.57 m    25.5%     1,096%    101%  93%   88%
      slices beside their partitions, the filter
      and navigation north, the readers of every
      partition at mid-height, records, bus, TAP
      and memory test south
p3    p1 with the delay lines of the partitions'    52.9%  +0.312  8.40 m    19.4%     490%      81%   79%   48%
      results held beside the sum at mid-height
p4    p1 with the dwell control unit and the logic  53.4%  +0.308  8.94 m    22.7%     894%      92%   86%   72%
      that its registers reach first in a band
      across the strip at mid-height
===== ============================================ ======= ====== ========= ========= ========= ===== ===== =====

Every plan ends in the router's congestion error. The overflow is vertical, on Metal2 and Metal4 in the strip,
in bands across its whole width at the three channels' heights (picture p1), where the count of nets that cross
the strip peaks (``runs/compact-cuts.rst``). Where the strip is over, the router also takes wires west over the
partitions, where no horizontal layer is free, and those show as red rows over the column's east part.

The regions of p2 to p4 make things worse. The logic between registers of different units joins whichever
region reaches it first, and the fences hold it away from where its other loads are, so the wire length rises
by up to 17%. Mirroring the northern partitions brings their result pins nearer the combiner but moves the
configuration and correlation pins of ``u_part0`` and ``u_part1`` with them, and adds 2 points of overflow.

.. image:: compact/congestion-p1.png
   :width: 160
.. image:: compact/congestion-p2.png
   :width: 160
.. image:: compact/congestion-p3.png
   :width: 160
.. image:: compact/congestion-p4.png
   :width: 160

Earlier runs at a strip of 440 um (die 5,968,355 um2) gave the same order: c2 (as p1) 20.6% over, c1 (mirrored)
22.4%, f1 (units in regions) 26.8%, g1 (delay lines at mid-height) 26.1%. Two first trials at 440 um, a and b,
kept the release's placement density of 0.50 under rows 56% full. The placer then spread the strip's cells into
the port buffer rows west of the column, whose nets crossed the partitions, and routed 9.45 m of wire with 33% of
the die over. The soft blockages and the density above the rows' use in every later trial come from that.

Width of the best plan
----------------------

p1's plan at other strip widths, partitions in R0:

======= ======= ============ ====== ======= ======== ======== ======== ============
Trial   Strip   Die area     Rows   Setup   Over     Worst    Route    Worst cut
                                                                       nets / tracks
======= ======= ============ ====== ======= ======== ======== ======== ============
p1      462 um  6,035,552    52.4%  +0.288  15.4%    491%     fails    -
h520e   520 um  6,212,309    46.3%  +0.341  9.8%     177%     fails    1,887 / 2,438
h540e   540 um  6,272,202    44.8%  +0.240  7.9%     147%     fails    1,713 / 2,528
h560e   560 um  6,333,556    43.3%  +0.319  6.9%     141%     passes   1,756 / 2,616
h580e   580 um  6,394,909    41.8%  +0.267  5.9%     139%     passes   1,819 / 2,709
h600e   600 um  6,454,802    40.4%  +0.358  4.3%     131%     passes   1,708 / 2,795
======= ======= ============ ====== ======= ======== ======== ======== ============

h520r, the release's SRAM places at 520 um (the beam state SRAM against the east edge below the east ports),
gave 11.6% over and a worst gcell of 377%, against h520e's 9.8% and 177%, so the SRAMs stay at the ends.

Global route passes where the nets across the worst cut take at most 67% of the free vertical tracks there,
and fails at 68% and above. The narrowest strip that passes is 560 um. h560e went on through detailed routing,
which ended with no violation, and the flow's final stage read setup +0.060 ns and hold +0.117 ns. It is the
derivative's plan (``flow/compact/plan.tcl``). Its picture beside h540e's and the release's:

.. image:: compact/congestion-h540e.png
   :width: 160
.. image:: compact/congestion-h560e.png
   :width: 160
.. image:: compact/congestion-release.png
   :width: 160

After the view checks of compact-1 (``runs/compact-views-1.txt``) found a partition output of ``u_part0`` with 600 um
of wire to its first buffer, trial s1 fenced each partition's slice in a slab beside it (``COMPACT_REGIONS=slices``)
at 560 um. The slices then stayed beside their partitions, but 17.4% of the die was over (worst 450%) and global
route failed, against h560e's 6.9%, so the derivative keeps no region and the view check's miss stands. The path
analysis of compact-views-2 (``runs/compact-views-2.rst``) later showed that the wire was not the miss's cause: the
partitions' clock pins are, so this trial could not have cured it.

