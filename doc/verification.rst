Brooklime-MBT verification
==========================

The block is verified at its ports by one self-checking testbench, ``mbt_tb``
in ``tb/mbt_tb.sv``, against a bit-accurate reference model, the package
``mbt_model_pkg`` in ``model/mbt_model_pkg.sv``. Both were written from the
interface specification (Brooklime-MBT interface) and the architecture page,
not from the RTL. The bench connects to ``mbt_top`` by its port list alone: it
overrides no parameter, reads no internal signal, uses no DPI and writes no
file. It assumes the default ``N_LANES`` of 4, although the model also covers
2 lanes.

Reference model
---------------

The package holds the arithmetic of the specification as plain functions:

================================ ==============================================
Function                         Specification section
================================ ==============================================
``despread``, ``cmul``,          Sample and weights, complex product
``product``
``combine``                      Combined beam, with round and saturate
``history_byte``,                Offset lanes and History word
``history_word``
``monopulse``                    Monopulse ratio, normalizing shift, floor,
                                 divider truncation
``fma``, ``fms``, ``recip``      Filter update
``predict``, ``angle_update``,   Prediction, Angle update, Rate update
``rate_update``
``filter_update``                One complete dwell: ratios, prediction, angle
                                 and rate updates, pointing cell and codes
``pointing_cell``,               Pointing cell and steering
``steer_command``
``beam_record``, ``nav_record``  Records
================================ ==============================================

Every intermediate value is computed exactly in 128-bit arithmetic and then
saturated, so the model does not depend on the widths that the RTL chooses.

How the bench works
-------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

The bench applies ``+period_ns`` to ``clk`` (7.518 ns by default). ``aclk``
toggles on every rising edge of ``clk``, so it rises with every second one,
and ``+aclk_phase=0|1`` selects which of the two edges that is relative to the
reset release. ``tck`` runs at 40.0 ns, started 3.1 ns off the ``clk`` grid,
so the two never keep a fixed phase. All three resets are driven low at the
start and released together, asynchronously to every clock. A watchdog ends a
run that exceeds its cycle budget.

Every run begins with two reset pulses. In a gate-level run from a random
start, a reset synchronizer's output can already be low, so the first fall of
the reset pin makes no edge on the synchronized reset, and a simulator leaves
the registers behind a closed clock gate at their start values. The second
pulse always makes that edge. The bench judges no output until two ``clk``
edges of the second pulse have passed, and every variable that the bench reads
is given a value in its declaration, so a run does not depend on the start
state of the bench either.

Sample source and dwell grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four sample ports run in lockstep, one sample per cycle, so a period
occupies a fixed slot of four ``clk`` cycles. The source drives the ports on
the falling edge of ``clk``, after every monitor of the rising edge has
settled, so both simulators see the same stimulus. Every slot is logged. Within a
dwell each subarray carries a fixed complex value with a small random
perturbation in every period, and the PN chip is random per sample, with the
raw sample negated accordingly. One dwell of the long run carries -32768 with
the chip set, which tests the 17-bit despread and the beam saturation. A quiet
dwell divides every sample by 128, which brings the lane sums down to between
about 2^15 and 2^20, the range that small ``HIST_SHIFT`` values scale into the
history byte.

Dwell boundaries are not visible at the ports, so the bench finds them. When
``CTRL.TRACK`` is set, the first beam sample that changes to the combine
weights of ``INIT_CELL`` marks the first period of dwell 0. The weights before
dwell 0 must therefore differ from those of ``INIT_CELL``: a restart after a
core reset starts from another cell, and the tables reloaded after BIST hold
other combine weights. Because a dwell lasts
exactly ``4 * L`` cycles and the ports never stop, every later boundary falls
on the slot ``L`` periods after the previous one, with ``L`` taken from
``DWELL_LEN`` as written before that boundary. The scoreboard then depends on
no cycle that the specification leaves free:

* the last two periods of a dwell and the first four of the next carry zero
  samples, so it does not matter which side of the boundary the RTL puts them;
* after a steering batch is released, periods that are certainly blanked carry
  samples that must not be accumulated, and the three periods at each edge of
  the blanking window (release, and ``SETTLE`` periods after the last
  acceptance) carry zeros;
* inertial samples are sent only more than eight periods away from a boundary;
* a missing sample, and the first periods after a silent port resumes, are
  surrounded by zero periods on all ports.

A burst makes one port send every sample of a slot with index 3 and at full
scale (-32768 with the chip set, in both I and Q). No period of that port
completes, so the dwell is incomplete and the periods are not combined, while
subarray 3 of that partition takes all four samples of each slot. The model
accumulates them the same way.

At each boundary the model rebuilds the lane accumulators of every partition
and subarray from the logged samples, with the weights that were active in
that dwell, and runs the filter update. The phase table is loaded with the
nine cells around the centre, and the offset weights are real and close to
16/32, so the monopulse ratio stays within 7/16 and the loop stays inside the
loaded cells. The model stops the run if it ever points outside them.

Beam and weight checks
~~~~~~~~~~~~~~~~~~~~~~

Every period that is complete and in lockstep on all four ports must give
exactly one ``beam_valid``, in order, within 12 cycles of its index-3 sample,
and its value must equal the model's combined sample with the active cell's
combine weights. Active weights change only at a dwell boundary: at dwell 0
(``INIT_CELL``), or at the boundary at which a steering batch is released (the
batch's cell, with the table contents at the release). A beam sample after
that boundary with the old weights, or before it with the new ones, or with a
mix of the partitions' cells, fails the run. Incomplete periods must produce
no beam sample.

Steering checks
~~~~~~~~~~~~~~~

A batch must be released within about one period of a boundary. Its 16
commands must carry the subarrays 0 to 15 in order, and the cell and the
codes of the newest pointing from a dwell at least two before the release
dwell (dwell ``n`` normally feeds dwell ``n + 2``). A command may not change
while it waits for ``steer_ready``. If a pointing is due, the hold is off and
the previous batch was accepted, a missing batch fails the run.

Filter and record checks
~~~~~~~~~~~~~~~~~~~~~~~~

280 periods (1,120 cycles) after each boundary, the bench reads over AXI:
``DWELL_NUM``, the six state registers, ``SKIP_COUNT``, ``CELL`` and
``UPDATE_CYCLES``, then the beam state and inertial records of the dwell and
the 16 history words, and compares each with the model. ``UPDATE_CYCLES``
must lie between 1 and 1,000, which checks the update limit. The state
registers are compared with the state of the last finished update, so after a
restart they keep the old values until the first complete dwell. The inertial age
in the beam state record must read 7 in every dwell that ends before the first
inertial sample after a core reset.
The bench fails if it cannot finish the register reads before the next
update.

Interface checks on every run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each AXI response is counted against an outstanding request, so a stale or
repeated answer fails. The count restarts at zero while ``aresetn`` is low. ``s_axi_awready`` and ``s_axi_wready`` must rise
together. While ``rst_n`` or ``aresetn`` is low, no AXI ready output may be
high, and while ``rst_n`` is low, ``nav_ready``, ``beam_valid`` and
``steer_valid`` must be 0. On every ``clk`` edge while a reset is low, the
outputs of its domain must all be 0: every ``s_axi_*`` output for ``aresetn``
(ready, valid, response and read data), ``beam_i``, ``beam_q``,
``beam_valid``, ``steer_valid``, ``nav_ready`` and ``scan_out`` for ``rst_n``,
and ``tdo`` and ``tdo_en`` for ``trst_n``. ``scan_out`` must be 0 in
functional use. Once a transfer is accepted, the bench inverts the address and
write data it drives, so the slave must work from its own copy. In the TAP,
every Capture-IR must shift out ``0001`` and ``tdo_en`` must be 1 in the shift
states and 0 in Run-Test/Idle.

Runs
----

Runs are selected with ``+test=NAME``. ``make -f tests/tests.mk
sim-verilator`` builds the bench with the project's SRAM models
(``tb/sram/mbt_sram_models.sv``) and with assertions on, so the SRAM
wrappers' own check of ``A_BIST_EN`` runs too, and then runs all twelve. The
sign-off configurations name the same models for both SRAM macros.

The SRAM models behave as the kit's behavioural model does (bit mask,
write-through on a read with a write, BIST port selected by ``A_BIST_EN``,
``A_DLY`` ignored), and they can also hold one stuck cell. The bench arms it
through the package ``mbt_fault_pkg`` (SRAM number of ``BIST_STATUS``, word,
bit and value), and the model finds its own SRAM number from its instance
path, so the bench never reaches inside the design. While armed, the cell
keeps its stuck value whatever is written, and a write-through read still
returns the written data. ``make sram-model`` (a CI step) runs 20,000 random
accesses on both ports against the kit's behavioural model, read from the PDK
and never copied, then a stuck cell. It also builds a copy of the model whose
write-through read returns the old word and fails unless that copy fails. ``sim-rtl`` runs them in the four-state simulator, whose
command comes from the tool settings as ``SIM``. Each
run prints its progress, and its last line is ``BENCH PASS`` or
``BENCH FAIL``. The first mismatch ends a run with ``$error``.

=============================== =============================================================
Run                             What it does and checks
=============================== =============================================================
``test=workload``               Six dwells of 1,024 periods with all four partitions
                                correlating, every dwell checked as above. Inertial
                                samples arrive twice in dwell 0, once during the
                                update of dwell 2 and once in dwell 5. While dwell 3
                                correlates and the update of dwell 2 runs, the cell
                                pointed to by dwell 2 is rewritten under the table
                                hold with new combine weights, and the swap must use
                                the new words. In dwell 4, after the prefetch of the
                                pointing of dwell 3 has finished, that cell is
                                rewritten without the hold, and the swap at dwell 5
                                must still use the words fetched before the rewrite.
                                Prints the figures below.
``test=reset_core``             An AXI read (odd count of completed writes before it)
                                and later a write (even count) accepted in the last
                                ``aclk`` cycle before ``rst_n`` falls, during tracking.
                                Each must end in SLVERR (read data 0) within 8 ``aclk``
                                cycles. A read waits on the bus as ``rst_n`` rises and
                                must be taken and answered with the reset value. The
                                registers must hold their reset values, so neither the
                                cut write nor an older one is replayed. Tracking then
                                restarts from the kept tables and three dwells are
                                checked. Tracking is then cleared and set again about
                                20 periods into the update of dwell 3, from another
                                cell, and two dwells are checked against a filter that
                                starts from the start state.
``test=reset_axi,aclk_phase=1`` During tracking: ``aresetn`` pulses in the middle of a
                                history read (odd count) and of a register read (even
                                count), and once while idle. The late answer of the cut
                                read must never appear, the first transfer after each
                                reset is offered in its first cycle and must be answered
                                correctly, register values are kept, and the filter
                                checks of dwells 0 to 3 go on undisturbed. Before the
                                idle pulse the bus holds read data and a write SLVERR,
                                and before the last pulse a read and a write SLVERR,
                                which the reset must clear.
``test=reset_tap``              ``trst_n`` pulses during a data shift while tracking,
                                and IDCODE must be selected after it. ``trst_n`` then
                                pulses during a BIST run, which must finish and pass.
``test=axi,aclk_phase=0``       Register reset values, read-back of every RW register,
                                reserved bits, ``DWELL_LEN`` and ``CELL_SHIFT`` limits,
                                writes to read-only registers (OKAY, ignored), unmapped
                                addresses and read-only windows (SLVERR, read data 0,
                                nothing changed), phase-table staging (a lone low half
                                changes nothing, one staging register for all tables,
                                low address bits ignored), a read and a write on one
                                register and on one table word in the same cycle (the
                                read returns the new value), responses held by
                                ``rready`` and ``bready``, and history reads issued
                                from one cycle before to a few cycles after a dwell end.
``test=axi,aclk_phase=1``       The same with the other ``aclk`` phase.
``test=bist_tracking``          IDCODE, then BIST started through the TAP so that the
                                start reaches the core about one cycle before dwell 1
                                ends. A dwell start and batch release within 10 periods
                                of the Update-DR are accepted, because the start
                                crosses from ``tck``. SRAM windows must answer SLVERR while
                                ``STATUS.BIST_ACTIVE`` is 1, registers must work,
                                ``BIST_STATUS`` must end as done with no failure,
                                ``CTRL.TRACK`` must be 0 and sampled words of all ten
                                SRAMs must be 0. The tables are reloaded and the first
                                two dwells after BIST are checked. Dwell 1 after BIST
                                carries four quiet periods and zeros elsewhere, in a
                                phase with signal in I and Q, so the monopulse shift
                                stays small and the low bits of the lane sums reach
                                the filter state.
``test=bist_stopped``           The sample source stops during tracking and BIST
                                starts. It must complete and pass, and ``BIST_STATUS``
                                must read the same twice. Four more BIST runs follow,
                                each with one stuck bit in one SRAM (SRAM 1 word 0x5A,
                                SRAM 0 word 0xC3, SRAM 8 word 0x6B, SRAM 7 word 0x47),
                                and ``BIST_STATUS`` must read done, not running, that
                                SRAM's fail bit alone, its number and the word's
                                address. Each table's word 0 holds a nonzero value
                                before BIST.
``test=steer``                  ``steer_ready`` is held low from before dwell 3 to the
                                middle of dwell 5, and randomly low during the batch of
                                dwell 7. The pending pointing must be replaced
                                (``ERRORS[3]``, ``STATUS.PENDING``), lanes must ignore
                                every sample from the release to ``SETTLE`` periods
                                after the last acceptance (whole dwells read as zero and
                                skip their angle update), and the next batch must carry
                                the newest pointing. Three inertial samples arrive in
                                dwell 1 and none in dwells 2 to 4.
``test=errors``                 Dwell 1 carries no signal (angle updates skipped,
                                ``SKIP_COUNT`` up by 2, prediction and rate update
                                still run). Port 2 misses one sample in dwell 2
                                (combiner drop, index error, dwell incomplete, no
                                update). ``DWELL_LEN`` is set to 1,200 in the middle of
                                dwell 4 and used from dwell 5. Port 1 is silent for
                                1,400 periods from the middle of dwell 6, and dwells 8
                                to 10 must be complete and correct. ``HIST_SHIFT`` is
                                written in the middle of dwells 1, 2, 3, 4, 5, 8, 9 and
                                10 with 3, 25, 14, 10, 31, 20, 12 and 27, and dwells 3,
                                4 and 9 are quiet, so the history bytes meet the
                                saturation boundary at small, middle and large shifts,
                                and the empty dwell 1 must give zero bytes at a small
                                shift.
                                No inertial sample arrives, so every age reads 7.
``test=long_dwell``             Dwells of 16,384 periods, the first with full-scale
                                samples. Tracking then restarts from a cell whose word
                                for subarray 3 of partition 2 carries minus-elevation
                                weights of 31 and -32, with ``DWELL_LEN`` 4,400 and
                                ``HIST_SHIFT`` 3, which is set to 29 once dwell 0 has
                                started, and port 2 sends a burst through
                                that dwell. The lane sum passes 2^35, so its history
                                byte lies between 64 and 127 and must not saturate.
                                The history words of the dwell abandoned by the
                                restart must read the same before and after it, and
                                ``ERRORS`` must then read 0111. A further dwell of
                                8,600 periods with a burst on port 1 and heavy
                                minus-azimuth weights in partition 1 ends about 3%
                                above 2^36 at ``HIST_SHIFT`` 30. Tracking is then
                                restarted four times at ``HIST_SHIFT`` 3, each
                                ``CTRL`` write one ``clk`` cycle later in the period,
                                and the history of dwells 0 to 2 must not change.
``test=hold``                   In four dwells the hold bit is written 26, 20, 14 and 8
                                cycles ahead of the previous dwell's ``UPDATE_CYCLES``,
                                so that it reaches the core around the prefetch of the
                                new pointing. The pointed cell is then rewritten with new
                                words, and the swap must use only the new words. The
                                tables carry no elevation weights, so only the azimuth
                                angle update runs, and inertial samples in dwells 1 and
                                3 give two rate updates on axes whose covariances
                                differ.
=============================== =============================================================

Figures
~~~~~~~

The workload run prints these figures. ``update_cycles`` is the largest
``UPDATE_CYCLES`` read over the run's dwells, not a count made by polling.

======================== ========================================================
Figure                   Meaning
======================== ========================================================
``latency_cycles``       worst count of ``clk`` cycles from the index-3 sample of a
                         period on the west ports to its sample on ``beam_*``
                         (limit 10)
``beam_interval_cycles`` longest interval between ``beam_valid`` pulses of
                         consecutive periods (must be 4)
``update_cycles``        worst ``UPDATE_CYCLES`` (limit 1,000)
``peak_start_ns``,       window in which all partitions correlate, the update of
``peak_end_ns``          dwell 2 runs and the phase-table rewrite is in progress
======================== ========================================================

Coverage of the design review
-----------------------------

===== ================================================= ===================================================
Item  Case                                              Run
===== ================================================= ===================================================
R1    batch and weights change at one boundary, no      ``workload``, ``steer``, ``hold`` (beam and lane
      lane accumulates from release to ``SETTLE``        checks at every boundary)
      after the last acceptance
R2    prefetched cell rewritten with the hold bit       ``workload``, ``hold``
R2    the same without the hold bit                     not covered, because the outcome is free per word
                                                        and the beam cannot tell which words were mixed
R2    pending cell rewritten without the hold bit       ``workload`` (the swap keeps the fetched words)
      after its prefetch has finished
R3    both ``aclk`` phases, reads at a dwell end        ``axi,aclk_phase=0``, ``axi,aclk_phase=1``,
                                                        ``reset_axi,aclk_phase=1``
R4    history read at each dwell end, history and       ``axi`` runs, every run's history check
      lane sums against the model
R5    each inertial sample in one rate update, flag     ``workload``, ``steer``
      and age in the record
R6    transfer accepted before ``rst_n``, ``aresetn``   ``reset_core``, ``reset_axi``
      mid-read, access in the first cycle after
R7    BIST start about one cycle before a dwell ends    ``bist_tracking``; the SRAM wrapper's own assertion
                                                        on ``A_BIST_EN`` runs in every run
R8    zero-signal dwell, first dwell after reset and    ``errors``, ``reset_core``, ``bist_tracking``
      after BIST
R9    one dropped valid, dwell length change            ``errors``
R10   supply path over the partitions                   not covered by simulation (layout and IR runs)
R11   spare reach                                       not covered by simulation (placement script)
R12   partition outline                                 not covered by simulation (synthesis)
R13   SRAM input hold                                   not covered by simulation (timing)
R14   two clock roots                                   not covered by simulation (timing)
R15   ``N_LANES`` = 3                                   not covered by simulation (elaboration assertion);
                                                        the bench never overrides parameters
===== ================================================= ===================================================

Coverage of the meeting cases
-----------------------------

============================================== ===============================================
Case                                           Run
============================================== ===============================================
AXI read and write on one address at once      ``axi`` runs
Phase-table write during a prefetch, no hold   not covered (outcome free per word)
Phase-table write during a prefetch, hold      ``workload``, ``hold``
Firmware history read at a dwell end           ``axi`` runs
Steering batch under backpressure, next update ``steer``
New inertial sample during an update           ``workload`` (dwell 3)
BIST start during a dwell                      ``bist_tracking``, ``bist_stopped``
Core reset in mid-traffic                      ``reset_core``
AXI reset in mid-read                          ``reset_axi``
TAP reset during BIST                          ``reset_tap``
Access in the first cycle after a reset        ``reset_core``, ``reset_axi``, ``reset_tap``
============================================== ===============================================

Results
-------

All twelve runs passed on the RTL of the current tree, in Verilator 5.046 and
in the four-state simulator (``make -f tests/tests.mk sim-verilator`` and
``sim-rtl``). The workload run printed these figures in Verilator, and the same
in the four-state simulator:

======================== =========== ========
Figure                   Result      Limit
======================== =========== ========
``latency_cycles``       9           10
``beam_interval_cycles`` 4           4
``update_cycles``        419         1,000
``peak_start_ns``        130,036
``peak_end_ns``          131,577
======================== =========== ========

The twelve Verilator runs of the current bench took 40.5 s together, one after
another, on a machine loaded by a gate-level sign-off run, the long dwell run
the longest at 9.1 s and the errors run next at 5.9 s. The same binary took
31.9 s in the run before, with a lighter load, when the BIST run still stopped
early at 0.8 s. The 40 s budget therefore holds only on a lightly loaded
machine, and the figure should be measured again on a quiet one. The bench was seen to fail on four
deliberately broken copies of the RTL, built outside the tree: no rounding
constant in the combiner (``workload``, beam mismatch), a rounding constant of
127 (``workload``), blanking that ends 20 cycles early (``workload``,
``THETA_AZ`` after dwell 2) and an OKAY answer to a read cut by the core reset
(``reset_core``).

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off command's gate-level check of the partition runs every run on
the synthesized and the final netlist from three random starts and from all
ones. Before the two reset pulses and the explicit start values, the runs
``test=reset_axi,aclk_phase=1`` and ``test=axi,aclk_phase=1`` failed from every
start with a write response counted at time 0 (``build/so/part_full``). With
the bench of this page the check passed 22 of 24 items in ``build/so/gs_3``.
Both failures were ``test=bist_tracking``, where the longer bring-up moved the
BIST start two slots before the start of dwell 2, which then lost its batch to
BIST. That case is one that the specification allows, and the batch check now
accepts a missing batch at a dwell start within 10 periods of the Update-DR.
The run passes again in Verilator on the RTL. The check was started once more
into ``build/so/gs_4`` with that fix. It passed ``test=workload`` and
``test=reset_core`` on both netlists from all four starts and then stopped
before it finished, so the gate-level result of the current bench is not yet
known.

Mutants
~~~~~~~

The sign-off command's mutant check ran in the whole runs part-signoff-4
(partition, in place as ``dut.u_part0``, commit d4bc027) and top-signoff-3
(block, commit aceb2ff), with the bench of this page and the project's SRAM
models, on the RTL frozen at d0b4705. The whole runs part-signoff-5 (commit
fc86728) and top-signoff-4 (commit 30274c7) drew the same mutants and gave
the same counts and survivors. The draw comes from the text of the
RTL's expressions, so the earlier runs drew the same mutants, except where a
proof finished in one run but not in the other and the mutant was replaced.

========= ============= ============== ============== ============== ====
Level     Draw          Kit models,    Kit models,    Own models,    Bar
                        bound fault    no fault       stuck cells
========= ============= ============== ============== ============== ====
block     all modules   28 of 30       26 of 30       28 of 30       26
block     control logic 17 of 20       17 of 20       17 of 20       14
partition all modules   26 of 30       23 of 30       26 of 30       26
partition control logic 18 of 20       14 of 20       18 of 20       14
========= ============= ============== ============== ============== ====

Both levels meet both bars. The first column is a bench that bound a
stuck-cell module into the kit's SRAM models (bench-top-2 and bench-part-2).
The sign-off command's design check refuses a bench that reaches inside the
design (``bench/inside``, seen in CI at commit 75295c1), so those steps were
taken out (second column, bench-top-3 and bench-part-3), and the partition
then missed its bar. The last column has the same four stuck-cell BIST runs
in ``test=bist_stopped``, armed through ``mbt_fault_pkg`` in the project's own
SRAM models, so nothing reaches inside the design. The sign-off command takes at most
twelve runs, so each added test is a step of an existing run:

=================== ==================================================== ==============================================
Run                 Added step                                           Survivors it catches
=================== ==================================================== ==============================================
``bist_stopped``    Word 0 of every phase table holds a nonzero value    none by itself
                    before BIST, so that the check that BIST clears it
                    reads a word that was not 0 already.
``bist_tracking``   Dwell 1 after BIST carries four quiet periods and    Bit 3 of a partition's lane sum inverted
                    zeros elsewhere, with a phase that puts signal in
                    both parts, so the monopulse shift is small and the
                    low bits of the lane sums move the filter state.
``long_dwell``      After the burst dwell on port 2 at ``HIST_SHIFT``    The saturation mask of bit 36 with
                    29, dwell 1 lasts 8,600 periods with a burst on      ``HIST_SHIFT`` + 7 cut to 5 bits
                    port 1 and minus azimuth weights of 31 and -32 in
                    subarray 3 of partition 1. That lane sum ends about
                    3% above 2^36 and is read at ``HIST_SHIFT`` 30.
``long_dwell``      Tracking is restarted four times at ``HIST_SHIFT``   ``in_dwell`` set before the first dwell start
                    3, each ``CTRL`` write one ``clk`` cycle later in
                    the slot than the one before, and stopped 60
                    periods later. The history words of dwells 0 to 2
                    must read the same before and after.
=================== ==================================================== ==============================================

The burst at ``HIST_SHIFT`` 29 and the one at 30 need two dwells, because the
mask of bit 35 with the constant 7 inverted differs only at a shift of 29, and
the mask of bit 36 with the cut sum only at 30 or 31. The restarts are stepped
because a partition's first dwell start can fall on the last sample of a
period, and then no sample lies between the start and the period end.

All twelve runs pass in Verilator with this bench. The gate-level check of
the sign-off command passed with it on the synthesized and final netlists of
both levels (24 of 24 each in part-signoff-4 and top-signoff-3, and again
in part-signoff-5 and top-signoff-4). In the bench
check of bench-top-2 the twelve runs took
37.2 s together on a machine with a load average near 19, so the 40 s budget
has little margin on a loaded machine.

The survivors of the block's draw in top-signoff-3 are ``corr_q`` and
``mem_ack`` below. The command set two more aside by its rule for RAM pins,
without a proof: the report alignment counter ``age`` of the dwell control
never reset, a survivor of bench-top-3, and a partition's ``history_wen``
never reset. The beam state march's ``done`` with ``!busy`` stuck at 0, the
other survivor of bench-top-3, is now caught by the stuck-cell runs.

The survivors ``corr_q`` and ``mem_ack`` stay for these reasons:

========================================= ==================================================
Survivor                                  Reason
========================================= ==================================================
``corr_q`` of a partition never reset      The top adds a partition's lane sums only while
                                           its ``corr_valid`` is high, and each sum is
                                           loaded before that, so the value after a reset
                                           never reaches a port of the block.
``mem_ack`` raised for every cycle of a    It only answers a record read that meets BIST
BIST run                                   entry one or two cycles sooner. The answer is
                                           SLVERR with read data 0 either way, and the
                                           specification gives no exact response time.
========================================= ==================================================

The control draw keeps three survivors. The ``publish_wait`` condition of the
BIST release only matters for a run shorter than the 32-cycle status gap. A
``req_wdata`` that follows ``s_axi_wdata`` after acceptance was not caught even
though the bench inverts the write data once it is taken, because the register
file has taken the data before the next ``aclk`` edge. The rounding constant of
a multiply-subtract, here through its ``subtract_reg`` stuck at 0, differs
only when the product's low 16 bits are exactly 0x8000, which no filter step
reached.

The partition's draw keeps four survivors and the control draw two, all in
the table below. The survivors of the earlier runs that changed only what a
BIST run does or reports when an SRAM fails (the marches' write enables and
failure addresses) are caught by the stuck-cell runs.

=================================================== ==============================================
Survivor                                            Reason
=================================================== ==============================================
``test_mode`` stuck at 0 at a lane's clock gate     Shows only with ``test_mode`` at 1. The
                                                    specification defines that level only for scan
                                                    test and holds it at 0 in functional use, so it
                                                    gives no port behaviour to check.
``cfg_ack`` never reset                             Without its reset the register still loads the
                                                    answer, which is 0 in reset, at every edge. The
                                                    core reset is held low over several ``clk``
                                                    edges, and the slice that takes the answer is
                                                    in reset over the first of them, so the stale
                                                    answer never leaves the block.
``despread_last`` never reset                       The same holds: it loads the dwell end flag,
                                                    which is 0 in reset, and the next stage is reset.
``landing_word`` compared with 2 instead of 3       ``dwell_fetched`` rises one cycle early, but a
                                                    swap needs the flag to go round the slices and
                                                    the top's fetch state first, by which time the
                                                    fourth word has landed.
Bit 13 of the period count inverted at every load   The bit toggles every cycle, and dwell ends fall
(control draw)                                      on the four-cycle slot grid, so the count comes
                                                    out right. Only an odd number of cycles without
                                                    a valid sample in a dwell shows it, which the
                                                    specification allows but the bench never sends.
``!start`` stuck at 1 in ``bist_done``              ``bist_done`` could then rise in the cycle of a
(control draw)                                      start while the last run's result is held. The
                                                    top issues one ``bist_start`` per ``bist_req``,
                                                    and the run flag clears while the request is
                                                    low, so that cycle never comes.
=================================================== ==============================================

What is not checked
-------------------

* Two-lane builds, because the bench does not override ``N_LANES``.
* The exact boundary cycle, the release cycle of a batch and the exact
  blanking edges, which the specification leaves free; they are covered only
  to within the zero periods described above.
* A history read issued from one period before to three periods after a dwell
  end may return the old or the new word, and the bench accepts either. A
  second read issued six periods after the first must return the new word.
* After BIST only six words of each SRAM are read back, not all 256, to keep
  the run short.
* Records and state of the dwells that the port gap of ``test=errors`` cuts
  (dwells 6 and 7) are not checked, because the specification does not say
  when a partition whose port is silent reports.
* The inertial age is accepted counted either from 0 or from 1 for a sample
  that arrived in the ending dwell, as long as one run keeps to one of the two.
  Before the first sample it must read 7.
* Whether the partitions' active weights survive a core reset or BIST, which
  the specification does not state. The RTL keeps them across BIST.
* The cycle at which BIST stops tracking, to within 10 periods.
* Scan shift is not simulated here.
* If ``tck`` stops for a whole BIST run, the TAP keeps the status word that
  it held before the start, because the core's status toggle changes at the
  start and at the end and the two changes cancel. This was found by reading
  ``mbt_tap`` and ``mbt_mbist_ctrl`` and was not simulated. The integration
  notes tell you to keep ``tck`` running until ``done`` reads 1, or to pulse
  ``trst_n`` afterwards.
