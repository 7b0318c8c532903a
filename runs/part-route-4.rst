Partition outline for 52% and metal fill
========================================

Run part-route-4 rebuilt the partition from its floorplan on the current RTL,
with an outline sized from the growth that part-route-3 measured, and runs
part-fill-1 to part-fill-6 filled its routed  layout with six sets of fill
rules. Every figure on density comes from the kit's density deck on the
merged GDS.

Outline
-------

The floorplan sizes the rows for the synthesized cells with scan flops
(391,323 um²) times a growth, at 52%. The growth was an assumed 1.08, and
part-route-3 ended at 440,128 um², a growth of 1.125 and a utilization of
54.5%. With the measured 1.125, and the SRAM halos counted in the whole rows
that the row cut removes, the core came to 3,018 sites by 193 rows, or
1,448.6 by 729.5 um, and the die to 1,456.6 by 737.5 um.

================================ ============= =============
Figure                           part-route-3  part-route-4
================================ ============= =============
Die                              1,432.2 x     1,456.6 x
                                 722.4 um      737.5 um
Cell area, fill and decap aside  440,128 um²   438,136 um²
Utilization over the rows        54.5%         51.8%
Utilization, project check       54.5%         51.4%
================================ ============= =============

The project's check (``make check-utilization CHECK_STAGE=final``) divides
by the core less the SRAMs and their halos as drawn, which leaves 1,900 um²
more than the rows hold, so it reads 0.4 points below the flow's figure.

Timing on extracted wires
-------------------------

The ECO and final stages extracted the routed wires and wrote them out, but
never read them back, so the timer worked without wires there. The figures
of part-route-1 to part-route-3 at those stages therefore hold no wire delay.
Both stages now read the extracted file back. On part-route-4 the ECO found
nothing to repair (setup +0.985 ns, hold +0.101 ns), and after fill the
final stage reads +0.938 ns and +0.101 ns, near the sign-off figures of
part-timing-2 (+0.927 ns and +0.091 ns).

Metal fill
----------

The kit's platform rules place only 5 x 2 um shapes, 1.2 um from each other
and 1.0 um from wires. They left Metal2 to Metal5 below the kit's global
minimum of 35%. Smaller shapes and smaller spaces reach into the gaps between
the routes:

=========== ================================= ========= ====== ====== ====== ====== ======
Run         Shapes (um, along x across)       Spaces    M1     M2     M3     M4     M5
=========== ================================= ========= ====== ====== ====== ====== ======
part-fill-1 5 x 2 across the routes           1.2, 1.0  41.0%  19.9%  24.0%  26.0%  27.3%
part-fill-2 5 x 2, 3 x 1.5, 1.5 x 1.5         0.6, 0.6  41.5%  31.0%  31.7%  37.3%  38.6%
part-fill-3 5 x 2 and 2 x 5, 3 x 2, 2 x 2     0.6, 0.5  41.4%  29.2%  32.1%  35.1%  38.7%
part-fill-4 as part-fill-3                    0.45      41.7%  31.1%  33.3%  37.2%  40.0%
part-fill-5 5 x 2, 2 x 5, 5 x 1, 3 x 1, 1 x 1 0.6, 0.5  41.5%  35.3%  35.5%  41.1%  42.1%
part-fill-6 as part-fill-5                    0.45      41.7%  37.2%  36.8%  43.2%  44.5%
=========== ================================= ========= ====== ====== ====== ====== ======

The spaces are to other fill and to wires. The kit allows fill from 1 to 5 um
wide, 0.42 um from other fill and from wires. ``flow/fill_rules.py`` now
writes the rules of part-fill-6 for Metal1 to Metal5 at both levels. The
merged GDS of part-route-4 gives the same densities, and the deck marks only
TopMetal1 (5.7%) and TopMetal2 (0%), which the top fills over the partitions.
Activ is at 39.3% and GatPoly at 24.4%, both within their rules.
