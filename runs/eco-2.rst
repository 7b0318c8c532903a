ECO 1: held routing, runs eco-2 and eco-release-1
=================================================

eco-1 (``runs/eco-1.rst``) failed the ECO's own target on rerouted nets: the
router's incremental pass rerouted 116 neighbours of the 30 touched nets, and
sign-off counted 146 against at most 40. The RTL, bench and change are those
of eco-1. What changed is how the touched nets are routed and which spares
they reach.

Cause and fix
-------------

In eco-1 the router's incremental pass moved the wires of neighbouring
nets. It leaves special wiring alone, so the ECO stage now runs in three
sessions (``make eco-layout``) and hands the router every other net as
special wiring:

1. ``flow/functional_eco.tcl`` reads the released ``6_eco`` database, takes
   the metal fill off, makes the change, refuses any new, moved or resized
   cell, takes the wires off the touched nets and writes
   ``eco_open.def``.
2. ``flow/eco_route.tcl`` reads that DEF, makes every other net special with
   its wires as special wires of the same shapes, routes the touched nets
   globally and in detail, and checks that the new wires reach a shape of
   every pin of every touched net.
3. ``flow/eco_splice.py`` puts the touched nets' routed entries into
   ``eco_open.def`` and refuses a net whose connections changed or that has
   no wire. ``flow/eco_finish.tcl`` reads the spliced layout, fills the
   metal again, saves ``6_eco`` and times it on the flow's extraction.

With every other net held, a spare whose output is covered by other wires
can't be reached. The first trial in the working build with eco-1's choice
of spares found four outputs without an access point, and a query of the
released layout finds four of eco-1's spares whose outputs have no free
spot (``spare_104_sdfrbpq_1``, ``spare_105_sdfrbpq_1``, ``spare_135_nor2_1``
and ``spare_73_nand2_1``). The change script therefore passes over a spare
whose output has no spot where a via lands at least 0.35 um (a Metal2 via
pad's half width and Metal2 spacing) from every other net's Metal1 and
Metal2 shapes. The spare's own tie net doesn't count, because it is rerouted
once the spare is used.

The first trial of this stage changed only its 33 touched nets, but the
spares lay spread round the logic and the flip strobe, a NOR with four loads
up to 150 um apart, took 1.44 ns. The ECO's path from the status toggle
through the comparison, the flip, the widened decode and the owed register's
input then set the worst setup slack at +0.101 ns (flow extraction). The
change script now takes the cells in the order of that path: the owed
register first, then the flip next to the toggle's XOR, the comparison
beside the flip, the decode next to the publish strobe, and the
synchronizer's first stage beside its second. The second trial changed its
32 touched nets and left the worst path where the release had it.

The pin check was seen to fail on the opened layout, where the touched nets
have no wires (``eco_flip``: 5 of 5 pins unreached, the status toggle 6 of
6, ``spare_42_low`` 7 of 7), and to pass on the spliced one.

Make file
---------

While this was done, a fault of the committed make files was found: ECO 1's
aggregate target was named ``eco``, like the release's sign-off ECO stage,
and its extraction folder variable ``ECO_EXTRACTION`` like the one that
stage uses. Make merged the two targets, so ``make signoff`` would have run
ECO 1's bench, sign-off and views from inside the release's ECO stage, and
``make eco-views`` extracted the ECO 1 layout into the folder of the
release's top extraction. ECO 1's variables now carry the prefix ``ECO1_``,
its extraction goes to ``build/signoff/eco1_extraction``, and its aggregate
target is ``make eco-all``. The rename first also changed the variable that
passes the change script to the layout session, which stopped the stage on
its next run in the build of release-1, before it wrote a layout; 434d1ed
restores it. In the build of release-1, the release's top extraction was
made again and read the same as before (the same three hashes, without the
date line), so its views and models were not redone.

Spare cells
-----------

From the change's log (``build/eco/mbt_top/eco.log``) of eco-2, which
eco-clean-1 repeats. Distances are Manhattan, from the cell that the script
names as the spare's anchor: the OAI gate that makes ``publish``
(``_49540_``), the toggle's XOR (``_50144_``), the ``publish_wait[1]``
register, or the spare of another cell of the change.

============== ======================= ============================== ========== ==========
Role           Spare cell              Function                       Distance   Free spots
============== ======================= ============================== ========== ==========
status_owed    spare_135_sdfrbpq_1     an update is owed              125.6 um   138
seen_stage2    spare_42_sdfrbpq_1      second stage of the returned   208.2 um   330
                                       level
seen_stage1    spare_41_sdfrbpq_1      first stage                    98.3 um    330
flip           spare_104_nor2_1        flip = owed and a difference   81.4 um    315
differ         spare_104_nand2_1       NAND XOR, last gate            1.9 um     206
differ_a       spare_105_nand2_1       NAND XOR                       72.5 um    18
differ_b       spare_135_nand2_1       NAND XOR                       119.9 um   18
differ_c       spare_136_nand2_1       NAND XOR                       144.0 um   180
decode_flip    spare_105_nor2_1        publish widened by the flip    70.6 um    24
idle           spare_73_nor2_1         next owed, first gate          140.1 um   174
owed_next      spare_166_nor2_1        next owed                      96.9 um    315
owed_n         spare_134_nor2_1        owed inverted                  100.2 um   24
wait_0_low     spare_136_nor2_1        ``publish_wait[1]`` forced     124.1 um   315
wait_0_forced  spare_106_nor2_1        during a flip                  152.8 um   24
============== ======================= ============================== ========== ==========

The three flip-flops are scan spares (``sg13g2_sdfrbpq_1``) already on the
``clk`` tree. They stay on no scan chain, with their scan inputs on the tie
net as the spares had them, so the chains of the release are unchanged. Each
takes a branch of the core reset with room below the fanout limit of 8
(``net5726`` for the two stages, ``net5687`` for the owed register). The log
names nine spares that were passed over because other wires cover their
outputs. Ten spare clusters are used, so ten tie nets are among the touched
nets.

Figures
-------

Flow timing, before and after (the flow's extraction)::

    release 6_eco:  setup +0.322 ns, hold +0.116 ns, 164,148 instances
    eco-2 6_eco:    setup +0.329 ns, hold +0.116 ns, 164,148 instances
    eco: 32 touched nets with 14 spare cells, held 41,884 nets, router_violations 0

``signoff run signoff/mbt_top_eco.toml -j 11 --record`` (``make eco-signoff
SIGNOFF_FLAGS=--record``) at 9b4b48a in the build of release-1, with
part-release-2's passing run of the same partition GDS, 28 minutes::

    PASS  frozen       5 of 5 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  slack        72 of 72 items passed, 166 s
    PASS  rtl          7 of 7 items passed, 640 s
    PASS  lvs          11 of 11 items passed, 841 s
    PASS  drc          3 of 3 items passed, 1675 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mbt_top_eco: 31 passed; not applicable: rebuilt, faults, record

The goals item reads ``nets_rerouted: 33 (at most 40)``. The project's
comparison of the two DEF files counts 18 changed and 14 new nets, the 32
that the stage touched; the command's count is one higher, and which net
it adds was not looked into.

============================= ======================= ============ ============
Figure                        Release (top-release-1) eco-1        eco-2
============================= ======================= ============ ============
cells added, removed, moved   0, 0, 0                 0, 0, 0      0, 0, 0
cells resized                 0                       0            0
nets rerouted (at most 40)    0                       146          33
setup, every mode and corner  +0.298 ns               +0.285 ns    +0.295 ns
hold, every mode and corner   +0.101 ns               +0.101 ns    +0.101 ns
IR, worst rail                0.82%                   0.82%        0.82%
power in the peak window      156.4 mW                156.4 mW     156.4 mW
wire length                   5.464 m                 5.468 m      5.469 m
verdict                       SIGNOFF PASS            SIGNOFF FAIL SIGNOFF PASS
============================= ======================= ============ ============

The worst setup path is in ``u_regs`` as at the release
(``u_regs.state[2]`` to ``u_regs.ack_rdata[18]``, 0.295 ns). It reads 3 ps
below the release's figure; eco-1 had taken 13 ps from it by rerouting a
neighbour. The cause of the 3 ps was not looked into. The sign-off routing
check finds none of the 41,916 signal nets open.

The project's checks and the views
-----------------------------------

``make eco-checks`` at 9b4b48a on the eco-2 layout passed
(``runs/eco-2-checks.txt``): scan shift through all 20 chains of the top
(20,532 flops) and the partition's 4, no bit wrong; reset state; synchronous
reset of the 84 crossing registers; and the gate-level bench of the patched
copy with ``bist_tck_stopped``, ``bist_stopped``, ``bist_tracking`` and
``workload``, the first two with the parked-``tck`` step.

Flat timing of both levels, with the flow's extraction of the patched top
and the partition's own, was run at 434d1ed on the same layout (eco-2-flat,
``make check-flat-timing`` with the ECO's netlist and parasitics, which
``make eco-checks`` now includes): setup +0.329 ns and hold +0.116 ns, against
+0.322 and +0.116 ns for the release in release-1.

``make eco-views eco-check-views`` at 463e7a2 (eco-views-2) wrote the
patched top's hand-off views, now with the constraints of each mode, and
held them with the partition's release views to the five view checks. All
pass: the GDS is the one that eco-2 judged, 427 abstract pins match the
netlist, the constraints of both levels read back in every mode and corner
(18 reads), and the partition's and the top's models stay within -0.046 and
+0.040 ns of flat timing in every mode and corner.

eco-release-1
-------------

With eco-2's record committed as a88075b, ``make eco-release
SIGNOFF_JOBS=11`` ran ``signoff run signoff/mbt_top_eco.toml -j 11
--release`` at that commit on the same layout, with the same partition run,
in 28 minutes::

    PASS  drc          3 of 3 items passed, 1695 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mbt_top_eco: 32 passed; not applicable: rebuilt, faults

Its figures equal eco-2's. Release 1.1 is commit a88075b.

eco-clean-1: from a clean clone
-------------------------------

A fresh clone of 434d1ed with an empty build folder ran, one after the
other::

    make signoff THREADS=6 SIGNOFF_JOBS=8       58 min, exit 0
    make release THREADS=6 SIGNOFF_JOBS=11      39 min, exit 0
    make eco-all THREADS=6 SIGNOFF_JOBS=11      37 min, exit 0

``make signoff`` passed both levels' whole runs and the own checks, which
also shows that the release's ECO stage no longer pulls in ECO 1's steps.
``make release`` passed both ``--release`` runs. ``make eco-all`` showed the
new step failing on the Release 1.0 RTL, passed the ECO's sign-off with the
committed record (``SIGNOFF PASS mbt_top_eco: 32 passed``, record 20 of 20),
the ECO's checks with flat timing (+0.329/+0.116 ns), and the five view
checks. The released top's and the ECO's DEF files and the ECO's netlist are
byte for byte those of release-1's build and eco-2. The GDS files differ
from eco-2's in their hashes, and which bytes differ was not looked into.

Not done
--------

The kit's extra DRC rules are left out, as at the release. The hazards E1
and E3 of the review (``doc/design_review.rst``) were found by reading and
are not simulated. The count of rerouted nets by the sign-off command (33)
is one above the project's own comparison (32), and the extra net was not
identified.
