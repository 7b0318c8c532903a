Fill and routes at the partition edges
======================================

Runs part-route-6 to part-route-8 and top-route-15 to top-route-17.

Cause
-----

The main DRC deck of top-signoff-2 found 100 fill-to-metal markers (M2Fil.c to
M5Fil.c) and 3 Metal5 spacing markers (M5.e) inside the partitions' outlines,
close to their edges. One of them, at (1492.705, 729.6)::

    M2Fil.c  edge-pair: (1492.705,729.595;1492.705,729.885)/(1492.37,730.138;1492.37,729.342)

has a top via on one side and a shape of ``mbt_part_DEF_FILL`` on the other,
0.335 um apart, against the kit's 0.42 um between fill and metal. The
partition's fill is placed 0.45 um from the partition's own wires but knows
nothing of the top's.

A fill keep-out of 1 um along the partition's outline (part-route-6) was the
first fix. A probe of the rebuilt top GDS (top-route-15) then still found top
wires and vias on Metal2 to Metal5 up to 2.2 um inside the partitions, for
example a Metal5 wire 0.75 um inside u_part0's north edge over 610 um and
Metal2 wires 1.0 to 1.2 um inside the east edges. The abstract's
obstructions on those layers follow the partition's shapes, the fill
included, so the top's router kept only its 0.21 um routing space from the
fill's edge, and the gaps near the pins were open to it.

Fix
---

- The abstract now carries one obstruction per layer on Metal1 to Metal5,
  over the outline less a 0.8 um band along the edges. The signal pins are
  0.72 um deep, and the views script stops on any pin deeper than the band.
- The partition's fill keeps 2 um from its outline (``fill_keepout``), so a
  top wire in the band is at least 1.2 um from it.

The whole sign-off run top-signoff-3 of top-route-16 then failed LVS at one
place::

    fail macro/mbt_part: 1 faults at the macro's edge: a wire touches its inner Metal3 at (1496.76, 545.26)
    fail shorts: 1 shorts: _00261_ [antenna_1271/A (1533.84, 417.69)] with _00090_ [antenna_1365/A (1574.16, 470.61)]

The partition routes ``psum_i[1]`` from its pin along Metal3 and Metal2
0.64 um from its east edge, inside the band, and the solid rectangles had
replaced the obstructions of those wires. From part-route-8 the abstract
keeps the obstructions of the partition's shapes and adds the rectangles. On
top-route-17, built on those views, the sign-off command's LVS passed every
item but the partition's inside, which stays open as before (lvs-top-3:
``signoff run signoff/mbt_top.toml --only lvs -D build=build2``)::

    OPEN  lvs          11 of 12 items passed, 1262 s

Results
-------

=========================== ============ ============ ============ ============
Figure                      top-route-14 top-route-15 top-route-16 top-route-17
=========================== ============ ============ ============ ============
Partition run               part-route-5 part-route-6 part-route-7 part-route-8
Fill keep-out               none         1 um         2 um         2 um
Abstract, Metal1 to 5       shapes       shapes       solid        solid and
                                                                   shapes
Deepest top shape inside    4.6 um       2.2 um       0.8 um or    not probed
a partition, Metal1 to 5                              less
Flow setup slack            +0.285 ns    +0.170 ns    +0.248 ns    +0.124 ns
Flow hold slack             +0.111 ns    +0.120 ns    +0.113 ns    +0.121 ns
Cell area (um²)             745,718      747,600      756,587      756,656
Router violations           0            0            0            0
LVS but the inside          pass         not run      1 short      pass
=========================== ============ ============ ============ ============

The partition's netlist is the same in all four (identical checksums), and
its flow figures are unchanged (setup +0.723 ns, hold +0.140 ns). The top's
cell area grew by 1.2% in top-route-16 and top-route-17, where wires that used the partitions'
edges now take the channels between them. The probe was a KLayout script run
by hand on the merged GDS and is not part of the flow; the top's DRC in
top-signoff-3 is the check.
