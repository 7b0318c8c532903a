The derivative's partition model at the slow corner (compact-views-2)
=====================================================================

compact-views-2 rebuilt the derivative in an empty build folder at commit cff8d8c (``make compact-eco THREADS=8``,
then ``make build/views/mbt_part/SHA256SUMS compact-views THREADS=8`` and ``make compact-check-views THREADS=8``).
Its layouts equal compact-1's by SHA-256 (``compact/6_eco.def`` e6366f58c5b57a26, ``compact/6_eco.v``
07fad8dd948cf6ef, ``mbt_part/final.def`` b3b392bd0f38542f), and the five view checks gave compact-views-1's
figures: views_liberty fails at the slow corner in func and shift, hold 43 ps optimistic at ``rebuffer2085/A``;
the other four pass.

The failing pin was then explained with the check's own sessions, which report the hold path through named pins in
full when ``VIEWS_REPORT_PINS`` lists them (func mode, slow corner only):

::

    make check-views-liberty HANDOFF=build/checks_compact/handoff CHECKS_OUT=build/checks_compact/views_paths \
      VIEWS_LIBERTY_MODES=func VIEW_CORNERS=slow CHECK_THREADS=4 \
      'VIEWS_REPORT_PINS=rebuffer2085/A {g_slice[0].u_slice.top_cfg_rdata[30]$$_DFF_P_/D} ...'

Where the model's optimism comes from
-------------------------------------

Each partition copy's clock pin is driven by a leaf inverter of the top's tree (``sg13g2_inv_16``). Its net holds
0.226 to 0.227 pF in both sessions. Flat, most of that is the partition's own wire from its clock pin to its first
clock buffer (``tree_delay5399``), whose resistance shields it from the driver; the model holds the same capacitance
as a lumped pin load. The leaf inverter's delay is therefore 40 to 46 ps longer through the model, and each
partition's clock, with every output it launches, arrives that much later. The model's own arc from the clock pin
to the output and the top's wire after the output pin agree with flat timing within 8 ps, in both directions.

Hold paths launched in each copy and captured in the top, at the slow corner (arrival times in ns, model minus flat
in ps):

=================================== ========== ========== ======= ============ ============ =======
Endpoint (top register or buffer)   Leaf delay Leaf delay Leaf    Arrival      Arrival      Model
                                    flat       model      delta   flat         model        optimism
=================================== ========== ========== ======= ============ ============ =======
``rebuffer2085/A`` (``u_part0``     0.124      0.170      +46     4.272        4.314        +42
``corr_i[32]``)
``top_cfg_rdata[30]``, slice 0      0.124      0.170      +46     5.085        5.127        +42
(``u_part0``)
``top_cfg_rdata[30]``, slice 1      0.099      0.141      +42     4.290        4.326        +36
(``u_part1``)
``top_cfg_rdata[30]``, slice 2      0.090      0.130      +40     4.851        4.887        +36
(``u_part2``)
``top_cfg_rdata[30]``, slice 3      0.099      0.141      +42     4.320        4.356        +36
(``u_part3``)
=================================== ========== ========== ======= ============ ============ =======

Over all 2,325 pins that the check compares in func mode at the slow corner, hold reads model minus flat as follows:
915 pins at +30 to +40 ps and 85 above +40 ps (up to +43), on the outputs that the partitions launch; 360 pins at -10
to -44 ps, on paths that a partition captures (the sample inputs ``smp0_chip`` to ``smp3_valid`` among them), where
the later clock makes the model pessimistic; 965 within 10 ps. ``u_part0``'s leaf inverter reads the
largest delta, +46 ps, and the long wire from ``corr_i[32]`` (0.204 pF on a ``sg13g2_buf_1``) is not the cause:
``cfg_rdata[30]`` of the same copy, on a short wire, reads the same +42 ps, and the wire itself reads 8 ps earlier
through the model. The README's earlier account, which laid the miss on that wire, was wrong; the slice fences of
trial compact-s1 were tried on it and could not have cured it.

Release 1.0's layout, for comparison
------------------------------------

The same build folder also rebuilt Release 1.0's top (``make top-eco-stage``, ``make views``; ``mbt_top/6_eco.def``
db92002ea15f58eb, release-1's) and ran ``make check-views-liberty``: PASS, func slow hold from -0.039 to +0.040 ns,
the figures of release-1. Its worst pin, ``u_combiner.column_q[83]$_DFF_P_/D`` from ``u_part3``'s ``psum_q[8]``,
reads 39.8 ps more hold slack through the model (+1.563 against +1.523 ns): its data arrives 41 ps later (4.109
against 4.068 ns), of which 38 ps is the leaf inverter's delay at
``u_part3``'s clock pin (0.121 against 0.083 ns); ``top_cfg_rdata[30]`` of slice 1 arrives 34 ps later, 40 ps of it at
``u_part1``'s leaf (0.130 against 0.090 ns). The release passed the bound by 0.2 ps, on the same term.

What would cure it
------------------

The term lies in the partition's own layout: its clock port feeds a long internal wire before the first buffers of
its tree. Trial clock-entry-1 (``make trial-clock-entry THREADS=4``, ``flow/trials/clock_entry.tcl``, at commit
2e377e1, in the build folder of compact-views-2; first made at a3884e0, where it routed only the port's and the
buffer's nets, with the same check figures) tested the cure on a copy of the release's routed partition: one ``sg13g2_buf_16``
(``clock_entry7473``) in the row nearest the clock pin, at 1,441.0, 412.0 um against the pin at 1,456.2, 411.3 um,
driving the old clock net, whose four loads it takes over; the nets of the new and changed cells (the port's, the
buffer's and three that its loads drive) routed again with no marker, then fill, the
sign-off command's extraction of all three corners and the three views, each in a session of its own. The Liberty
view check then timed the derivative's hand-off top over this partition, flat and through its new model:

======================= =============================== ===============================
Mode and corner         Release's partition             With the clock entry buffer
                        (compact-views-2), hold         (clock-entry-1), hold
======================= =============================== ===============================
func slow               -0.044 to +0.043 ns, FAIL       -0.002 to +0.004 ns, PASS
func fast               -0.022 to +0.019 ns             -0.003 to +0.002 ns
func typical            -0.029 to +0.028 ns             -0.003 to +0.003 ns
shift slow              up to +0.043 ns, FAIL           -0.002 to +0.005 ns, PASS
shift fast              -0.022 to +0.019 ns             -0.003 to +0.002 ns
shift typical           -0.029 to +0.028 ns             -0.003 to +0.003 ns
======================= =============================== ===============================

Setup moved the same way, to within -0.003 to +0.001 ns in every mode and corner. The trial partition's own final
report read setup +0.901 ns and hold +0.136 ns at the fast corner, against +0.901 and +0.135 ns for the release's
(the flow's timing on its own extraction). It was not signed off, and the top was not laid out again around it:
the buffer adds insertion delay to every partition clock, which the top's tree would have to take in.

So the cure is a first clock buffer at the partition's clock pin. It changes the hardened partition, which Release
2.0 holds as Release 1.0's, so the miss stands in the derivative.

At the top, the leaf inverters that drive the four pins are the kit's largest inverter already. ``u_part0``'s reads the largest delta, +46 against +40 to +42, and has the slowest input slew
(0.287 ns against 0.188 ns at ``u_part1``'s leaf); a change to the top's tree could take the 3 ps over the bound off
that copy, but the other three would still read 36 ps, 4 ps inside the bound, on the same cause. No such change was
made: it would leave the cause in place and hide it behind the bound. The timing sign-off reads the layout flat and is not touched by the model's
optimism; it matters to an integrator who times the top with the partition's model, and to the top's own placement
and clock tree, which read the model: flat timing sees each partition's clock 40 to 46 ps earlier than they
assumed, which the sign-off's hold of +0.114 ns and setup of +0.117 ns include.
