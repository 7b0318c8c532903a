Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with a
failing case. A second pass over the plan, again by reading alone, added the
cases S1 to S6. Each row names the fix and the test, assertion or run that
covers it. Bench runs are named by their plusargs (``test=workload``); flow runs
by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The steering batch moves the analog pointing a whole dwell before the weights change, and the lanes integrate across the step.
     - high
     - The batch is released at the dwell start that loads the same cell's weights, and the lanes are blanked from the release until a settling count after the last command is accepted.
     - ``test=steer``, ``test=workload``, ``test=hold`` (batch and swap at one boundary, no accumulation while blanked)
   * - R2
     - A prefetch between the two AXI halves of a table word, or inside a cell rewrite, gives weights found in no table entry.
     - high
     - Whole-word writes through a staging register, and a table hold bit that freezes prefetch and swap.
     - ``test=workload`` and ``test=hold`` (reload under hold), ``test=axi,aclk_phase=0`` (staging)
   * - R3
     - ``aclk`` phase against ``clk`` is unknown, so a one-cycle pulse between them is seen twice or not at all.
     - high
     - Toggle request and acknowledge between the AXI slave and ``mbt_regs``.
     - ``test=axi,aclk_phase=0`` and ``test=axi,aclk_phase=1``
   * - R4
     - A subarray's final dwell sums live only four cycles.
     - medium
     - Scaling into a four-word history buffer and adding into per-lane sums inside the window, history writes ahead of firmware.
     - every run's history check, ``test=axi,aclk_phase=0`` and ``test=axi,aclk_phase=1`` (history read at a dwell end)
   * - R5
     - One inertial sample is applied as many rate updates.
     - medium
     - Capture at each dwell end with a new flag and its age, rate update only when the flag is set.
     - ``test=workload``, ``test=steer`` (record flags and age against the model)
   * - R6
     - An AXI transfer accepted before a core reset is never answered, and a late answer after an AXI reset answers the next read.
     - high
     - The slave answers accepted transfers with SLVERR on a core reset, keeps ready low after an AXI reset until ``mbt_regs`` is idle, and drops stale answers.
     - ``test=reset_core``, ``test=reset_axi,aclk_phase=1``, ``test=reset_tap``
   * - R7
     - BIST can start while the tracker uses the SRAMs, breaking the macro's rule on accesses next to ``A_BIST_EN`` changes.
     - high
     - Entry by handshake with every SRAM idle, ``A_BIST_EN`` changed only between idle cycles, SLVERR on SRAM windows during BIST, tracking disabled afterwards.
     - ``test=bist_tracking`` (start about one cycle before a dwell ends); assertion ``bist_switch_idle`` in the SRAM wrappers, active in every run
   * - R8
     - A zero or weak sum beam divides by zero and steps the angle to full scale.
     - high
     - Tracking starts only after a prefetch from a valid cell, the divisor is normalized, and below a floor the angle update is skipped and counted.
     - ``test=errors`` (zero-signal dwell), ``test=reset_core`` and ``test=bist_tracking`` (first dwell after reset and after BIST)
   * - R9
     - Partitions can disagree on period and dwell boundaries.
     - medium
     - The combiner adds only coinciding periods, reports carry the dwell number and period count, and the top updates only when all four agree.
     - ``test=errors`` (dropped valid, dwell length change)
   * - R10
     - North-south supply current over the partitions is in neither IR share.
     - high
     - Vertical top-level metal of at least 10 um per rail every 75.6 um over the partition column, and a flat IR run from the ten taps.
     - the top's sign-off ir check passes at 0.73% with the ten taps as sources and each partition at its own run's power (top-signoff-4), the partition's at 0.12% (part-signoff-5), and ``make check-flat-ir`` reads 13.42 mV at 1.25 times peak against 24 mV for both levels together (checks-final-5, an estimate at the typical corner); the hand calculation is in the physical design document
   * - R11
     - A 200 um spare grid cannot give 150 um reach.
     - high
     - Every kind in each cluster, a grid of at most 100 um, points on macros moved to the nearest rows.
     - ``make check-spares CHECK_STAGE=final``: a cluster of every kind in each tile of a 100 um grid that holds rows; the farthest cell lies 102.5 um from a spare in the partition (part-route-7) and 104.3 um in the top (top-route-16)
   * - R12
     - The first partition outline holds about 70% of its logic.
     - medium
     - The outline is derived from the first scan synthesis for 52% utilization.
     - synthesis part-synth-1 and placement part-place-3 (51.0%)
   * - R13
     - Registers at the SRAM pins miss the macro's input hold.
     - medium
     - The SRAM clock pins are clocked about 0.9 ns ahead of their interface registers.
     - the clock trees lead each SRAM clock pin by 1.04 to 1.38 ns at the slow corner (part-route-4), and hold passes at the fast corner in the sign-off runs
   * - R14
     - Two unshared clock roots leave OCV and pin skew unbudgeted on ``aclk``/``clk`` paths.
     - medium
     - 100 ps pin skew held by the integration, skew and OCV in the inter-clock uncertainty, the AXI slave and its ``clk`` partner on short branches.
     - inter-clock uncertainty in the constraints of each mode; the top's sign-off clocks and hold checks pass after the tree (top-route-10)
   * - R15
     - ``N_LANES`` = 3 gives an undefined build.
     - medium
     - Only 2 and 4 are legal, enforced at elaboration.
     - elaboration with ``N_LANES`` = 3, seen to fail (part-synth-3)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With partitions counting their own periods, a gap on one port leaves its dwell count behind for good and every later update is skipped.
     - high
     - The top's dwell timer issues each dwell start with its number to all partitions, which end their dwell at the next period end and report the periods they completed.
     - ``test=errors`` (gap of over one dwell on one port)
   * - S2
     - Resetting one side of the toggle handshake makes the other side see a false request or repeat an old one.
     - high
     - After either reset each side copies the other's toggle without acting until both sides are out of reset.
     - ``test=reset_core``, ``test=reset_axi,aclk_phase=1`` (odd and even request counts)
   * - S3
     - Asynchronous reset assertion changes crossing registers between clock edges of the other domain.
     - high
     - Registers that drive the ``clk``/``aclk`` crossing are reset synchronously from a synchronized copy of their domain's reset.
     - ``make check-sync-reset`` (every crossing register has its asynchronous reset pin tied off, seen to fail on a damaged netlist); the zero-delay simulation cannot show the case
   * - S4
     - Table hold set in the middle of a prefetch freezes a mix of two cells.
     - high
     - Hold takes effect after a started prefetch, ``HOLD_ACTIVE`` tells firmware, and a swap needs a complete set of the same cell in all four partitions.
     - ``test=hold`` (hold set during a prefetch)
   * - S5
     - With a slow steering port, lanes measure while the shifters still change, and a later batch can overtake an unsent one.
     - high
     - The lanes are blanked from the release, and the swap waits until the previous batch is accepted; a replaced pending pointing sets an error bit.
     - ``test=steer``
   * - S6
     - BIST waits for a dwell end that never comes when the samples stop.
     - medium
     - A BIST start abandons the dwell at once.
     - ``test=bist_stopped``

Review of the status-capture ECO
--------------------------------

The ECO's RTL patch was read by a reviewer who had only the specification, the
interface description and the patch, hunting crossing and reset hazards. The
reviewer ran nothing. Rows E1 to E12 give each finding and its answer. A test
named as "not written" is listed and open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - E1
     - ``tck`` stops before the TAP takes the start's move and restarts as the run ends, so the first capture falls on the change of the word and takes a mix of old and new fields; a read on the fourth edge returns it.
     - hazard
     - The interface now gives the eighth rising edge after the restart as the read rule; the owed move makes the TAP take the word again on the sixth or seventh edge.
     - not written (needs a model of a capture inside the setup window); the untorn case is ``test=bist_tck_stopped`` and the end of ``test=bist_stopped``
   * - E2
     - The interface's sixth-edge figure for the torn case is one edge short.
     - documentation
     - Replaced by the eighth-edge rule.
     - reading alone
   * - E3
     - The word changes at a publish, not at the move, so a capture that is pending at a publish can take a torn word: a restart near the end of a run, the warm-up capture after ``trst_n`` landing on a publish, or ``tck`` below about 17 MHz with a new start soon after a restart.
     - hazard
     - Left as a weakness. The owed move makes the TAP take the word again about four ``tck`` cycles later, before any read that follows an instruction scan. Loading a TAP-facing copy of the word at the move would remove it, but needs 24 more flip-flops than the spare cells near the TAP offer.
     - not written (an assertion that the word is stable while the TAP's level differs from ``status_seen``)
   * - E4
     - The handshake relies on every change of the word coming with a publish; a field written during the run would set no owed update.
     - check
     - The core holds the word between publishes, as Release 1.0 already relied on.
     - not written (an assertion that the word changes only with a publish)
   * - E5
     - ``trst_n`` could reset ``bist_start_toggle`` while it is 1 and start a run.
     - hazard
     - Not a fault: the start request is a level whose rising edge starts a run, and a TAP reset only lowers it. A start within about three ``clk`` cycles of a ``trst_n`` can be lost, and the host then sees no run.
     - not written (a TAP reset after a finished run, checking that no run starts)
   * - E6
     - A start during a run would be kept pending and run again 32 cycles after the first ends.
     - check
     - Not a fault: a start is only taken as pending in the idle state.
     - ``test=bist_stopped`` (start during tracking), not a start during a run
   * - E7
     - The interface's row for ``rst_n`` left out the word seen during the reset and gave 32 cycles where about 34 apply.
     - documentation
     - Row corrected.
     - reading alone
   * - E8
     - The interface argued that a read after a start is late enough by comparing the instruction scan with four cycles, where the start's own move is what matters.
     - documentation
     - The interface now compares the move's worst case (about 11 edges) with the scan's Capture-DR (about the 16th edge).
     - reading alone
   * - E9
     - A ``trst_n`` pulse can acknowledge a move that the TAP never took, so two moves can briefly be outstanding.
     - documentation
     - The interface says so; the warm-up capture after the TAP reset takes the current word, so nothing is lost.
     - ``test=reset_tap`` (warm-up capture); the case with a move pending is not written
   * - E10
     - Loose timing phrases: two to three cycles after the synchronizer rather than after the move, "on" the third edge rather than "by", no ``tck`` range.
     - documentation
     - Corrected, with the range of ``tck`` up to 25 MHz at ``clk`` 133 MHz.
     - reading alone
   * - E11
     - A cross-reference in the interface named no document.
     - documentation
     - Cites the integration notes by title and section.
     - reading alone
   * - E12
     - The new ``tck`` to ``clk`` crossing needs its constraint, a crossing entry and scan handling.
     - check
     - Timed by the existing one-period bound between the two clocks; listed as a synchronizer in the ECO's sign-off configuration; the three new flip-flops are spare cells on no chain, and no chain ends on them.
     - the ECO's sign-off (crossings, slack) and the scan shift check through every chain of the patched layout (eco-2-checks)

Compact floorplan review
------------------------

The compact derivative's floorplan (the physical design document, Compact top
(Release 2.0)) was read by one reviewer who had only the requirements, the
specification, the interface document and that section. The reviewer worked
each case with the section's figures and reported the findings below. The
cases that raised nothing were the cut table's sums, the free tracks over the
column, the core and die sizes, the channels, the latency budget, the tap
positions, the spare reach, the ports' edges and the SRAMs' access.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The width rests on the release's cut count. At 560 um the derivative's own worst cut sits at the 67% that the trials allowed, so it keeps no margin beyond the trial that routed, and the beam state SRAM's move to the south-east corner could add its interface to the lowest cut.
     - medium
     - The section now gives the derivative's own count (1,756 nets at its worst cut, 67.1% of 2,616 tracks, between ``u_part0`` and ``u_part1``; 1,685 at the lowest cut) and the widths that bound the rule (67.1% passed, 67.8% failed). The width is taken from the trial that routed, not from the rule alone.
     - ``make compact-cuts`` on compact-1; compact-1 routed with no violation, and compact-signoff-1 (drc, routing, antenna)
   * - C2
     - The tracks per um and the widths were counted on different bases, and the goal allows a strip of about 467 um rather than the 462 um of the trials.
     - low
     - One base throughout (east of the column, channel and margin included). The goal allows at most 466.5 um with whole sites, where 67% of the tracks carry 1,472 nets, 254 fewer than the release's worst cut; the plans were judged at 462 um, the width whose core, widened to the next TopMetal1 stripe, stays inside the goal.
     - reading alone
   * - C3
     - The supply argument covers the column's stripes but not the strip, whose current is 1.23 to 1.32 times denser on fewer stripes, with its farthest point only 1% nearer a tap.
     - medium
     - Measured rather than argued: the sign-off IR run reads the top's drop with the derivative's taps, and the flat IR check solves both levels with each partition copy at its own power.
     - compact-signoff-1 (ir) and compact-1-checks (flat IR, 1.25 x peak)
   * - C4
     - The text put the corner SRAMs below and above their port groups, gave no x limits for the north and south pins, and named Metal2 to Metal4 as the SRAMs' blockage.
     - low
     - Reworded: each SRAM stands east of its port group; the groups span x 1,517.3 to 1,948.7 um; the blockage is Metal1 to Metal4. The floorplan check now holds every north and south pin west of the SRAMs' halos.
     - ``make compact-check-floorplan`` (in CI)
   * - C5
     - The section did not say where the combiner landed, while the specification places it at mid-height, and the legs from ``u_part0`` and ``u_part3`` to the combiner are as long as in the release.
     - low
     - The section gives the placed combiner's registers (median y 1,641 um) and says that the placer sets the units' places; the latency stays 9 cycles.
     - compact-1-checks (flat timing, and the workload run on the final netlists: latency 9 cycles)
   * - C6
     - The specification's outlines did not cover the derivative or its area goal.
     - documentation
     - The specification's outlines now name the derivative's goal, its die and the miss.
     - reading alone
