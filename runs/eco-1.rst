ECO 1: BIST status handshake, runs eco-bench-1 and eco-1
=========================================================

The change answers the stopped-``tck`` fault of Release 1.0: when ``tck``
stopped for a whole BIST run, the core's two toggle moves cancelled and the TAP
kept the word from before the start. The RTL and bench changes are patches in
``eco/``, which ``make eco-tree`` applies to a copy of the committed sources.
The layout change is a script on the released top's ``6_eco`` database
(``flow/functional_eco.tcl`` with ``eco/bist_status_change.tcl``). The
partitions, and every committed file of Release 1.0 that builds the layouts,
are unchanged.

eco-bench-1: the new step on both RTLs
--------------------------------------

``make eco-bench`` (commit c73a9e0, Verilator) runs the new step,
``test=bist_tck_stopped``, on the release RTL with the patched bench, then on
the patched RTL, then every run of the patched bench on the patched RTL. The
step makes one passing run with ``tck`` running, then parks ``tck`` from the
Update-DR that starts a run with bit 30 of word 158 of SRAM 5 stuck at 1 until
2,000 ``clk`` cycles after the run's end, restarts ``tck`` and reads
BIST_STATUS::

    eco: new step on the release RTL, which must fail
    [63303000] cycle 8420: BIST_STATUS after tck restarts: expected 0x9e5081, seen 0x1
    eco: release RTL fails as expected:
    eco: new step on the patched RTL, which must pass
    [63303000] BIST status 009e5081 after tck restarts
    eco: every run on the patched RTL
    eco: PASS, the release RTL fails test=bist_tck_stopped and the patched RTL passes every run

On the release RTL the TAP returns ``0x0000_0001``, the passing word of the
run before, which a tester would read as a pass. The sign-off bench holds at
most twelve runs, so the same step also ends the patched ``test=bist_stopped``
run, which the ECO's configuration lists.

eco-1: the change on the released layout
----------------------------------------

Made in the build of closing-2 and release-1, at commit eef5ba7, by ``make
eco-synth eco-layout``. The script reads the released ``6_eco`` database,
takes the metal fill off, finds the strobes by query (the XOR before
``u_mbist_ctrl.status_toggle``, the OAI gate that makes ``publish`` and its
decode input, the ``publish_wait`` bit that synthesis built as a toggle),
takes the free spare cells nearest them, routes only the touched nets and
fills the metal again. It refuses any new, moved or resized cell.

================ ============= ====================================== ==========
Role             Spare cell    Function                               Distance
================ ============= ====================================== ==========
seen_stage1      spare_104     first stage of the returned level      47.4 um
seen_stage2      spare_105     second stage                           68.6 um
status_owed      spare_135     an update is owed                      125.6 um
decode_flip      spare_104     NOR: publish widened by the flip       52.1 um
differ_a to      spare_104,    NAND XOR: toggle differs from the      54 to
differ           105, 135, 73  returned level                         143 um
owed_n, flip     spare_105,    NOR: flip = owed and no difference     71 to
                 135                                                  116 um
idle, owed_next  spare_73, 136 NOR: next owed                         140 to
                                                                      146 um
wait_0_low,      spare_106, 74 NOR: ``publish_wait[1]`` forced during 153 to
wait_0_forced                  a flip                                 154 um
================ ============= ====================================== ==========

Distances are from the OAI gate that makes ``publish`` (or the
``publish_wait`` register). The three flip-flops are scan spares
(``sg13g2_sdfrbpq_1``) already on the ``clk`` tree; each takes a branch of the
core reset with room below the fanout limit of 8. They stay off the scan
chains, with their scan inputs tied low as the spares were, so the chains of
the release are unchanged. The first attempt reset all three from the
toggle's own reset branch, which the command's fanout check refused (11 of 8);
its equivalence check also found that ``publish_wait[1]`` differs, because
synthesis had built that bit as a toggle that only loads the gap when the count
is zero. Both are fixed in the script above.

Flow timing, before and after (the flow's extraction)::

    release 6_eco:  setup +0.322 ns, hold +0.116 ns, 164,148 instances
    eco-1 6_eco:    setup +0.323 ns, hold +0.116 ns, 164,148 instances
    eco: rerouting 30 touched nets with 14 spare cells, router_violations 0

The ECO's sign-off
------------------

``signoff run signoff/mbt_top_eco.toml -j 11 --record`` at eef5ba7 on that
layout, with part-release-2's passing run of the same partition GDS in the
build, 31 minutes::

    PASS  frozen       5 of 5 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  rtl          7 of 7 items passed, 699 s
    PASS  gatesim      24 of 24 items passed, 336 s
    PASS  drc          3 of 3 items passed, 1841 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 146 (at most 40)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mbt_top_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

Every check but one passes: the frozen release (ports, pins, pin order,
outline and base layers unchanged; 0 cells added, removed, resized or moved),
equivalence of the patched layout with the resynthesized patched RTL and with
the patched RTL, the crossings with the new synchronizer, slack in every mode
and corner, the bench and the gate-level runs with the parked-``tck`` step,
mutants 29 of 30 and 18 of 20, IR 0.82%, DRC with density and LVS.

The ECO's own target on rerouted nets fails: 146 against at most 40. The
script rerouted the 30 nets that it touched, but the router's incremental
pass also rerouted the wires of 116 neighbouring nets, clock nets among them
(a comparison of the two DEF files counts 131 changed and 14 new nets). A trial
with a single repair pass of the router changed 119 nets, which does not reach
the target either. Holding every other net as a fixed special wire while the
touched nets are routed, and splicing their wires back, is the next step. A
first trial of it in this session's working build did not route: with every
other net held, four spare outputs had no access point (the held wires cover
them), and freeing the nets whose wires pass within 0.5 um of the touched pins
freed 384 nets and left 22 spacing markers. Freeing only the 84 nets whose
wires cross the taken spares' pins routed without a marker, but 93 nets
changed, and the detours of the new nets left the owed register's input at
-0.92 ns (flow extraction). Those scripts were not kept. The target stays at
40, and the ECO is not signed off.

============================= ======================= ============
Figure                        Release (top-release-1) ECO (eco-1)
============================= ======================= ============
setup, every mode and corner  +0.298 ns               +0.285 ns
hold, every mode and corner   +0.101 ns               +0.101 ns
IR, worst rail                0.82%                   0.82%
power in the peak window      156.4 mW                156.4 mW
logic cells (size)            29,148                  28,947
timed endpoints               48,944                  48,962
============================= ======================= ============

The worst setup path is the same register-file path of ``u_regs`` as in the
release; it lost 13 ps to a rerouted neighbour. The logic cell count is that
of the resynthesized patched RTL, which the size check reads.

The project's checks on the patched layout
------------------------------------------

``make eco-checks`` at d3759a9 passed (``runs/eco-1-checks.txt``): scan shift
through all 20 chains of the top (20,532 flops) and the partition's 4, no
bit wrong, the new flip-flops on no chain; reset state; synchronous reset of
the 84 crossing registers; and the gate-level bench of the patched copy on
the patched netlist with ``test=bist_tck_stopped``, ``test=bist_stopped``
(whose end holds the same step), ``test=bist_tracking`` and
``test=workload``. The gate bench reads the project's SRAM models, which
carry the planted stuck cell; with the kit's models, which have no such hook,
the step read the previous word on both the release and the patched
netlist, which is how the models were found to matter.

``make eco-views`` wrote the patched top's hand-off views in
``build/views_eco/mbt_top``. They were not held to ``make check-views``.

eco-2 (``runs/eco-2.rst``) routes the touched nets with every other wire held
as special wiring, takes only spares whose outputs other wires leave free,
and passes with 33 rerouted nets.
