Top global route and the strip width
====================================

The first top run on the routed partition's views (top-route-1) kept the
placed floorplan, with a strip of 462.9 um at 55% and a placement density of
0.62. Global routing failed, with 28.6% of the die over capacity. The
vertical layers held the demand (Metal2 at 210% of its capacity, TopMetal1 at
194%), and the worst squares lay at mid-height across the strip, where the
four partitions' results meet the combiner, and at the beam state SRAM's pin
edge. Over the partition column only TopMetal1 is free, so the strip carries
nearly all vertical wiring.

Each later run was judged at global route:

============ ============ ========== ============ ============= =================
Run          Strip        Strip      Density      Adjustments   Die over
             width        use                     M2/M3/M4+     capacity
============ ============ ========== ============ ============= =================
top-route-1  462.9 um     55%        0.62         65/50/15 %    28.6%
top-route-2  593.0 um     42%        0.62         30/25/10 %    9.1%
top-route-3  593.0 um     42%        0.50 (rd)    30/25/10 %    8.6%
top-route-4  701.1 um     35%        0.50 (rd)    20/20/5 %     4.8%
top-route-5  701.1 um     35%        0.50 (rd)    20/20/5 %     3.3%, routed
============ ============ ========== ============ ============= =================

(rd) is routability-driven placement, which gave little on its own. In
top-route-4 the worst square moved to the west edge: the new port buffers of
the sample inputs had no rows between the pins and the partitions, so they
stood far away and their wires crossed the column twice. top-route-5 takes
the buffers back off inputs that feed only partition pins, and global
routing then ends with every edge over its adjusted capacity still holding
free tracks.

The wider strip costs timing. At global route the register read path of
``mbt_regs`` (``op_addr[12]`` to ``ack_rdata[10]``) missed by 1.835 ns, and
by 1.433 ns after repair, with nets of 0.13 to 0.28 pF between the scattered
registers and the read multiplexer:

::

     4    0.284    0.897    0.666    5.461 ^ _45841_/X (sg13g2_or2_2)
     1    0.138    1.049    0.828    7.055 ^ _46448_/Y (sg13g2_nand2_1)
     1    0.057    1.121    1.389    8.444 v _46451_/Y (sg13g2_nand4_1)
     1    0.140    1.302    1.165    9.995 v _46454_/Y (sg13g2_nand2_1)
                                   -1.835   slack (VIOLATED)

The read multiplexer should be pipelined in the RTL, or its registers kept
together by a region. The run was taken on to detailed route all the same, so
that the later stages could be tried.

The partition's TopMetal1 obstruction
-------------------------------------

top-route-5 routed in detail with 148 router markers, all shorts between the
top's TopMetal1 supply stripes and the partitions, such as:

::

    violation type: Short
        srcs: net:VDD inst:u_part3
        bbox = (50.0400, 53.9600) - (61.1400, 733.3200) on Layer TopMetal1

The partition's abstract had merged its TopMetal1 supply stripes into one
obstruction from (16.82, 7.34) to (1417.62, 722.2), so the top could use no
TopMetal1 over the column either. The views stage now drops that obstruction.
On the corrected abstract (top-route-6) the same placement reached global
route at -1.380 ns before repair and -0.059 ns after it, against -1.835 and
-1.433 ns in top-route-5.
