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

The source can also pause all four ports together for one cycle between two
slots. Every later period then ends one cycle later against the dwell timer,
which counts cycles, so the bench stops following the dwell grid before it
pauses the ports.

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
together. While ``aresetn`` is low, no AXI ready output may be high. No AXI
ready output may rise at an ``aclk`` edge at which ``rst_n`` is low, which the
bench judges from the levels 0.5 ns after each edge. A ready that rose at the
edge before ``rst_n`` fell may stay 1 until the next edge. While ``rst_n`` is
low, ``nav_ready``, ``beam_valid`` and ``steer_valid`` must be 0. On every
``clk`` edge while a reset is low, the outputs of its domain must all be 0: every ``s_axi_*`` output for ``aresetn``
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
wrappers' own check of ``A_BIST_EN`` runs too, and then runs all thirteen
entries of ``TB_RUNS``. The sign-off command takes twelve runs at most, so five
checks run as steps that follow an existing run in the same simulation:
``bist_tck_stopped`` after ``bist_stopped``, ``reset_axi_ready`` and then
``reset_axi_taken`` after ``reset_core``, ``angle_skip`` after ``reset_tap``
and ``stop_swap`` after ``bist_tracking``. Between two runs or steps (apart
from the pair of BIST runs), a closing step stops the beam and reset checks of
the one before until the resets of the next have acted, and clears its
allowances for sticky errors. Each of the five can also run alone with its own
name, and ``TB_RUNS`` runs ``bist_tck_stopped`` alone as well. The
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
                                checked, with ``R_ANGLE`` at 0x7F97. Tracking is then
                                cleared and set again about 20 periods into the update
                                of dwell 3, from another cell, and two dwells are
                                checked against a filter that starts from the start
                                state. An inertial rate of 4.0 (-4.0 in elevation)
                                arrives in the first of them. ``R_ANGLE`` 0x7F97 makes
                                the product ``k0 * p01`` of the first angle update end
                                in exactly 0x8000, where a multiply-subtract rounds
                                the other way from a multiply-add, and the rate update
                                carries that one-LSB step of ``p01`` into ``THETA``.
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
                                differ. With the hold then set, so that no swap or batch
                                follows, all four ports pause for one cycle in the
                                middle of each of the next two dwells. Each pause can
                                cost its dwell one period, for one of the four phases
                                of the dwell start within a period, and the first pause
                                moves that phase on, so at most one of the two beam
                                state records may read incomplete.
``reset_axi_ready``             After ``reset_core``: ``rst_n`` falls 1 ns after a
                                ``clk`` edge as a write of ``SIGMA_FLOOR`` or a read of
                                it raises its valids, 1, 2 and 3 ``clk`` cycles later
                                and 1 and 2 cycles before, and stays low for 4 to 12
                                cycles. The master takes the ready outputs as they were
                                half a ``clk`` cycle before each ``aclk`` edge. A
                                transfer whose ready outputs rose at an ``aclk`` edge
                                before the fall (valids 2 and 3 cycles ahead) must be
                                answered SLVERR (read data 0) within 8 ``aclk`` cycles
                                of the fall, and a cut write must leave ``SIGMA_FLOOR``
                                at its reset value. Any other transfer must be taken
                                after the reset and answered OKAY, a write with its
                                value read back, a read with the reset value. The ready
                                outputs may change only up to 0.5 ns after an ``aclk``
                                rising edge.
``reset_axi_taken``             After ``reset_axi_ready``: the master raises the valids
                                of a write or a read of ``SIGMA_FLOOR``, and ``rst_n``
                                falls 3.8, 4.1, 4.4, 4.7 or 4.9 ns before the ``aclk``
                                edge that follows the rise of the ready outputs. It
                                stays low for 4, 5, 8, 11 or 12 ``clk`` cycles, ten
                                cases in all. The master takes the ready outputs as
                                they were 5 ns before each edge, so it takes the
                                transfer at that edge. The transfer must be answered
                                SLVERR (read data 0) within 8 ``aclk`` cycles of the
                                fall, and the ready outputs may change only up to
                                0.5 ns after an ``aclk`` rising edge. After the reset,
                                ``SIGMA_FLOOR`` must read its reset value, and a write
                                of it and its read-back must be answered OKAY.
``angle_skip``                  After ``reset_tap``: tracking with ``R_ANGLE`` at
                                0x9000_0000 and a strong signal, so ``s`` is negative on
                                both axes from the first update on. Four dwells, each
                                record compared with the model, which must read
                                [42:40] = 100, and ``SKIP_COUNT`` up by 2 a dwell.
``stop_swap``                   After ``bist_tracking``: seven cases clear ``TRACK``
                                with a ``CTRL`` write taken from 3 cycles before to 5
                                cycles after the timer expiry of a dwell start that
                                releases a batch to a new cell, at several phases of
                                the period, and seven start BIST with Update-DR 2 to 7
                                ``clk`` cycles before such a start. After each case the
                                combined beam must be that of the last accepted batch's
                                cell, and ``CELL`` must read it. Tracking restarts from
                                a cell that no partition holds between cases.
``bist_tck_stopped``            After ``bist_stopped``: BIST runs with ``tck`` parked in
                                Run-Test/Idle from the Update-DR until after the end of
                                a failing run, and ``BIST_STATUS`` read after ``tck``
                                restarts must give that run's word.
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
R6    transfer accepted before ``rst_n``, ``aresetn``   ``reset_core``, ``reset_axi``, ``reset_axi_ready``,
      mid-read, access in the first cycle after         ``reset_axi_taken``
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
BIST start during a dwell                      ``bist_tracking``, ``bist_stopped``, ``stop_swap``
Core reset in mid-traffic                      ``reset_core``, ``reset_axi_ready``, ``reset_axi_taken``
AXI reset in mid-read                          ``reset_axi``
TAP reset during BIST                          ``reset_tap``
Access in the first cycle after a reset        ``reset_core``, ``reset_axi``, ``reset_tap``, ``reset_axi_ready``
Error event and its W1C clear                  not covered (order free)
Parameter write during a filter update         not covered (write between updates)
============================================== ===============================================

Results
-------

All thirteen entries passed on the RTL of commit fde77f9 and this bench in Verilator 5.046
(``make sim-verilator``, run bench-taken-1, 23.4 s together, the
``bist_tracking`` run with ``stop_swap`` the longest at 7.9 s and
``reset_core`` with its two steps 1.4 s). In the same build
``test=reset_axi_ready`` and ``test=reset_axi_taken`` also passed alone. In
the four-state simulator (``sim-rtl``) only ``test=reset_core`` was run with
this bench, and it passed. The other twelve entries were not run there. The
workload run printed these figures:

======================== =========== ========
Figure                   Result      Limit
======================== =========== ========
``latency_cycles``       9           10
``beam_interval_cycles`` 4           4
``update_cycles``        417         1,000
``peak_start_ns``        130,217
``peak_end_ns``          131,742
======================== =========== ========

Before the follow-on steps, the twelve runs took 8.2 to 12.4 s together in the bench checks of mut-top-1,
mut-part-1, ci-bench-top-1 and ci-bench-part-1 (the figure
``rtl_simulation_s``) and 9.1 s in ``make sim-verilator``, on a machine with a
load average of about 10 to 12 from other work, the long dwell run the longest
at 2.2 to 2.5 s. Before the AXI
callers waited on one shared event, each call site of a transfer had a wait on
its own ticket, which gave the simulator over 360 triggers to evaluate at every
step, and the same runs took 29.3 s in a local build of the sign-off command's
bench flags (37.2 s in bench-top-2 under a load near 19). The change left every
log line of the twelve runs as it was.

The bench was seen to fail on four deliberately broken copies of the RTL,
built outside the tree: no rounding constant in the combiner (``workload``,
beam mismatch), a rounding constant of 127 (``workload``), blanking that ends
20 cycles early (``workload``, ``THETA_AZ`` after dwell 2) and an OKAY answer
to a read cut by the core reset (``reset_core``). Two more are in Mutants
below.

Two copies of the AXI slave, each put in place of the tree's in a file list
outside the tree, show the reset steps failing in Verilator and in the
four-state simulator. The slave of commit 0ad9216 clears its ready outputs as
soon as ``rst_n`` falls. It fails ``reset_axi_taken`` in its first case, where
the master takes the write at the edge and no answer comes::

   write of SIGMA_FLOOR, rst_n falling 3.8 ns before the completing edge and low for 4: write taken at
   the aclk edge 3.8 ns after the rst_n fall, no answer within 8 aclk cycles

It fails ``reset_axi_ready`` in the write case with the valids two cycles
ahead, because its ready outputs fall 1.00 ns after an ``aclk`` edge, and
``test=reset_core`` stops at that case too. A copy of the tree's slave whose
offer does not depend on ``rst_n`` fails ``reset_axi_ready`` in its first case,
with ``awready`` and ``wready`` risen at an ``aclk`` edge with ``rst_n`` low,
and passes ``reset_axi_taken``, in which every fall comes after the offer.

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off command's gate-level check runs every run on the synthesized and
the final netlist from three random starts and from all ones. Before the two
reset pulses and the explicit start values, the runs
``test=reset_axi,aclk_phase=1`` and ``test=axi,aclk_phase=1`` failed from every
start with a write response counted at time 0 (``build/so/part_full``). Later,
``test=bist_tracking`` failed twice in ``build/so/gs_3``, where the longer
bring-up moved the BIST start two slots before the start of dwell 2, which then
lost its batch to BIST. That case is one that the specification allows, and
the batch check accepts a missing batch at a dwell start within 10 periods of
the Update-DR.

With the bench of commit 011af73 the check passed 24 of 24 items at both
levels, on the synthesized netlists and the layouts that the last whole runs
judged: gates-top-1 (``--only gatesim -D layout=6_eco``, the ECO layout, 294 s)
and gates-part-1 (the final layout, 299 s). In all eight starts of
``test=hold`` both paused dwells read complete.

Mutants
~~~~~~~

The sign-off command's mutant check ran in the whole runs part-signoff-4
(partition, in place as ``dut.u_part0``, commit d4bc027) and top-signoff-3
(block, commit aceb2ff), with the bench of this page and the project's SRAM
models, on the RTL frozen at d0b4705. The whole runs part-signoff-5 (commit
fc86728) and top-signoff-4 (commit 30274c7) drew the same mutants and gave
the same counts and survivors. The runs mut-top-1 and mut-part-1 (``signoff
run ... --only design,bench,mutants -j 3``, commit 011af73) drew them again
with the two directed steps below. The draw comes from the text of the RTL's
expressions, so every run drew the same mutants, except where a proof finished
in one run but not in the other and the mutant was replaced.

========= ============= ============== ============== ============== ============== ====
Level     Draw          Kit models,    Kit models,    Own models,    mut-top-1,     Bar
                        bound fault    no fault       stuck cells    mut-part-1
========= ============= ============== ============== ============== ============== ====
block     all modules   28 of 30       26 of 30       28 of 30       28 of 30       26
block     control logic 17 of 20       17 of 20       17 of 20       18 of 20       14
partition all modules   26 of 30       23 of 30       26 of 30       26 of 30       26
partition control logic 18 of 20       14 of 20       18 of 20       19 of 20       14
========= ============= ============== ============== ============== ============== ====

Both levels meet both bars. The first column is a bench that bound a
stuck-cell module into the kit's SRAM models (bench-top-2 and bench-part-2).
The sign-off command's design check refuses a bench that reaches inside the
design (``bench/inside``, seen in CI at commit 75295c1), so those steps were
taken out (second column, bench-top-3 and bench-part-3), and the partition
then missed its bar. The third column has the same four stuck-cell BIST runs
in ``test=bist_stopped``, armed through ``mbt_fault_pkg`` in the project's own
SRAM models, so nothing reaches inside the design. The last column adds the
rounding step of ``test=reset_core`` and the pauses of ``test=hold``. The
sign-off command takes at most twelve runs, so each added test is a step of an
existing run:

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
``reset_core``      ``R_ANGLE`` 0x7F97 from the second start of          The MAC's ``subtract_reg`` stuck at 0
                    tracking, and an inertial rate of 4.0 in the first   (block control draw, caught in mut-top-1)
                    dwell of the last start, so that a multiply-subtract
                    meets a product whose low 16 bits are 0x8000 and
                    the rate update carries its rounding into
                    ``THETA``.
``hold``            All four ports pause for one cycle in each of two    Bit 13 of the period count inverted at
                    dwells under the table hold, and at least one of     every load (partition control draw, caught
                    the two beam state records must read complete.       in mut-part-1)
=================== ==================================================== ==============================================

The burst at ``HIST_SHIFT`` 29 and the one at 30 need two dwells, because the
mask of bit 35 with the constant 7 inverted differs only at a shift of 29, and
the mask of bit 36 with the cut sum only at 30 or 31. The restarts are stepped
because a partition's first dwell start can fall on the last sample of a
period, and then no sample lies between the start and the period end.

``R_ANGLE`` 0x7F97 was found by a short script, not kept in the tree, that
walked the covariance of the filter from the start state, which does not
depend on the samples, with the model's arithmetic over the values of
``R_ANGLE`` near 0x8000, for one at which a multiply-subtract of the first
update meets a product ending in 0x8000 and the rate gains of the same dwell
then differ. Without the step, the filter of the bench never reached such a
product. The period counter with bit 13 inverted at every load is wrong in
bit 13 exactly after an odd number of cycles since the last dwell end, and
with four-cycle periods every dwell end is an even number of cycles after
the one before, so only a pause of an odd number of cycles shows it. Each step
was seen to fail on a patched copy of the RTL file built outside the tree
(``THETA_AZ`` after dwell 0 of the last start 4 LSB high, and both paused
dwells read incomplete) and to pass on the RTL, and the mutant check then
caught both survivors. In every run of this page both paused dwells read
complete. To see the other phases, a copy of the bench built outside the tree
paused the ports for 1, 2 or 3 more cycles before the two pauses of
``test=hold``: with 2, dwell 8 read incomplete, with 3, dwell 7, and in no
case both, as the argument above expects.

The CI steps ``make ci-bench-top`` and ``make ci-bench-part`` with
``CI_JOBS=3`` (ci-bench-top-1 and ci-bench-part-1, bench of commit 011af73)
then passed with the same mutant counts and survivors and the coverage of the
runs before (block lines 98.4% and branches 95.2%, partition 99.6% and 98.7%).
Their lock check had nothing to compare in this checkout, and the two limits
files were compared with the locked copies by hand and are equal.

All twelve runs passed in Verilator and in the four-state simulator with the
bench of commit 011af73. The gate-level check passed with the bench before these steps (24 of 24
at each level in part-signoff-4, top-signoff-3, part-signoff-5 and
top-signoff-4) and with this bench in gates-top-1 and gates-part-1.

Survivors
~~~~~~~~~

These are the survivors of mut-top-1, mut-part-1 and top-signoff-8. The partition's whole
runs part-signoff-8 and part-signoff-9 left four of them again
(``despread_last`` and ``cfg_ack`` never reset, ``landing_word`` compared
with 2, ``!start`` in ``bist_done``), 27 of 30 and 19 of 20 caught. The
top's whole run top-signoff-9, on the mended AXI slave, left the five of
top-signoff-8 (``corr_q`` and ``age`` never reset, ``mem_req`` in
``mem_ack``, ``publish_wait`` in ``RELEASE``, ``write_taken`` for
``req_wdata``), 27 of 30 and 18 of 20 caught. The
line numbers below are those of the RTL at commit 7c77e5f, before the mends
moved some lines. The sign-off command's own proof did not decide them. Seven are equivalent at the block's ports in
the modes and the clock relation that the specification defines, which was
shown by reading the RTL lines cited below, not with an equivalence checker. Two change only a cycle that the
specification leaves free, so no check of the specification can catch them.

======================================================== ============= ===================================
Survivor                                                 Draw          Outcome
======================================================== ============= ===================================
``u_part1.u_history.corr_q`` never reset                 block, all    equivalent (argument 1)
``publish_wait == 5'd0`` stuck at 1 in ``RELEASE``       block,        equivalent (argument 2)
                                                         control
``write_taken`` stuck at 1 for ``req_wdata``             block,        equivalent under the specified
                                                         control       clock relation (argument 3)
``despread_last`` and ``cfg_ack`` never reset            partition,    equivalent in the func and bist
                                                         all           modes (argument 4)
``test_mode`` stuck at 0 at a lane's clock gate          partition,    equivalent in the three modes
                                                         all           (argument 5)
``!start`` stuck at 1 in ``bist_done``                   partition,    equivalent in the block
                                                         control       (argument 6)
``mem_req`` stuck at 1 in ``mem_ack``                    block, all    one ``clk`` cycle sooner, free
                                                                       (argument 7)
``landing_word`` compared with 2 instead of 3            partition,    one ``clk`` cycle sooner, free
                                                         all           (argument 8)
``u_dwell_ctrl.age`` never reset                         block, all    equivalent (argument 9)
======================================================== ============= ===================================

1. ``corr_q`` (``mbt_part_history.sv`` line 133) is clocked only through
   ``u_report_gate`` while ``report_busy`` is 1 (lines 126 to 143), and
   ``corr_valid`` loads ``report_busy && !hold`` at the same edges (line 112),
   so every cycle with ``corr_valid`` at 1 follows an edge that loaded
   ``corr_q`` with a lane sum. The slice registers both
   (``mbt_part_slice.sv`` lines 100 to 130). The dwell control reads
   ``corr_q`` only through the delay lines and the tree sum
   (``mbt_dwell_ctrl.sv`` lines 389 to 411), which enter the lane totals only
   while ``summing`` (line 330), that is once every partition has begun its
   report (line 329), with each partition's value taken at the age of its
   report (lines 374 to 378). A report with a gap sets ``part_bad`` (line
   309), and then ``complete`` is 0 (line 286) and ``mono_start`` stays 0
   (line 451), and the monopulse reads the totals only after its start
   (``mbt_monopulse.sv`` line 196). The value that ``corr_q`` holds before its
   first load therefore never reaches a port of the block.
2. The BIST controller leaves ``IDLE`` only through ``start_taken``
   (``mbt_mbist_ctrl.sv`` lines 108 and 172), which needs ``publish_fresh``
   and ``publish_wait`` at 0 and publishes, so ``publish_wait`` is reloaded
   with 31 (lines 106 and 116). Outside ``IDLE`` the only publish is that of
   ``RELEASE`` with ``publish_wait`` at 0 (line 107), so ``publish_wait``
   reaches 0 within 31 cycles and stays there (line 120). ``RELEASE`` follows
   ``RUN``, which ends on ``all_done`` (line 128), and that needs every
   partition's ``bist_done``. A partition raises it only after its own marches
   ran from a start of the current request (``mbt_part_mbist.sv`` lines 104 to
   116, ``mbt_march.sv`` lines 117 to 135), which takes over 2,500 cycles.
   ``publish_wait`` is therefore 0 whenever line 219 is evaluated, and the
   constant 1 changes nothing.
3. With the mutant, ``req_wdata`` takes ``s_axi_wdata`` at every ``aclk``
   edge instead of only at an accepted write (``mbt_axi_slave.sv`` line 89).
   Its only reader is ``op_wdata`` (``mbt_regs.sv`` line 176), loaded when
   ``accept`` is 1 (line 164). The slave takes a transfer only in its own
   ``IDLE``, after the response of the one before (``mbt_axi_slave.sv`` lines
   57 to 60 and 117 to 158), and the register file toggles a response in the
   cycle in which it returns to ``IDLE`` (``mbt_regs.sv`` lines 351 to 404
   and 473 to 477). After an ``aresetn`` pulse ``core_ready`` stays 0 until the
   register file is idle (line 472), and a core reset leaves it idle. So at
   the first ``clk`` edge after the ``aclk`` edge that toggles a request,
   ``accept`` is 1, and that edge is not an ``aclk`` edge, because ``aclk``
   rises with every second rising edge of ``clk`` (Brooklime-MBT
   specification, Clocks, resets and modes). Both designs then hold the
   accepted data, and the mutant loads the bus one ``clk`` cycle later. For a
   read ``op_wdata`` can differ, but a read uses it nowhere: register writes,
   the staging register, the broadcast and the error clear all need
   ``op_write`` (lines 191, 268, 309 and 367), and a partition writes its
   table only for a write request (``mbt_part_cfg.sv`` line 119). A proof with
   two free clocks finds two ``aclk`` edges with no ``clk`` edge between, which
   the integration excludes.
4. ``despread_last`` (``mbt_part_input.sv`` line 206) loads ``dwell_end``,
   which needs ``sample_valid`` (lines 104 and 128), and ``cfg_ack``
   (``mbt_part_cfg.sv`` line 236) loads ``answer``, which needs ``pending`` or
   ``access_returned`` (lines 85 and 205). All of these are 0 in reset, so
   either register loads 0 at every ``clk`` edge while the partition is in
   reset. With ``test_mode`` at 0 a partition's reset is its release register
   in the top (``mbt_top.sv`` lines 285 to 297), which falls with the core
   reset synchronizer and rises one edge after it, and the synchronizer rises
   only at the second ``clk`` edge after the pin (``mbt_reset_sync.sv`` lines
   31 to 39). Every partition reset therefore spans at least two rising
   ``clk`` edges, and the register leaves reset at 0, as with its reset. In
   the shift mode the pin drives the partition's reset directly, and a pulse
   with no ``clk`` edge can leave a 1, which only the scan chains of the
   layout can observe.
5. The mutant makes that gate's ``test_enable`` equal to ``scan_en``
   (``mbt_part.sv`` line 122). The specification's modes set ``test_mode``
   and ``scan_en`` to 0 and 0 (func, bist) or 1 and 1 (shift) (Brooklime-MBT
   specification, Clocks, resets and modes), and for both pairs
   ``test_mode || scan_en`` equals ``scan_en``. The two differ only with
   ``test_mode`` at 1 and ``scan_en`` at 0, the capture cycles of a scan test,
   which no mode of the specification lists and the RTL bench cannot observe.
6. The mutant differs only in a cycle with ``start`` at 1 while ``ran`` and
   both marches' ``done`` are 1 (``mbt_part_mbist.sv`` line 114). ``ran`` is
   set by a start and cleared while ``requested`` is 0 (lines 109 to 112), so
   that needs two starts in one high period of ``requested``. In the block the
   partition's ``bist_start`` is the controller's, registered once in the
   slice (``mbt_part_slice.sv`` line 86), which is 1 for one cycle of
   ``LAUNCH`` in each run (``mbt_mbist_ctrl.sv`` line 202), and ``bist_req``
   is 1 only from ``start_taken`` to ``RELEASE`` (lines 176 and 222) and 0 for
   at least 32 cycles between runs, as in argument 2. ``ran`` is therefore 0
   whenever ``start`` is 1.
7. With the mutant, ``mem_ack`` is 1 in every cycle of ``top_bist_req`` and
   the one after (``mbt_records.sv`` line 188). The register file reads
   ``mem_ack`` only in ``MEMORY`` (``mbt_regs.sv`` lines 393 to 397), which it
   enters only with ``sts_bist_active`` at 0 (line 377), and
   ``sts_bist_active`` is ``bist_active``, set and cleared in the same cycles
   as ``top_bist_req`` (``mbt_mbist_ctrl.sv`` lines 174 to 177 and 221 to
   223). The mutant thus acts only on a record read that has already left
   ``read_pending`` when BIST starts: its answer comes one ``clk`` cycle
   sooner, as SLVERR with read data 0 in both designs (``mbt_regs.sv`` line
   452). The interface specification asks for SLVERR and read data 0 and
   gives no response time, so this survivor stays.
8. With the mutant, ``dwell_fetched`` rises when word 2 lands, one cycle
   before word 3 (``mbt_part_weights.sv`` line 109). The read of word 3 has
   then already been made at the SRAM, because the prefetch reads come in
   consecutive cycles ahead of every other access, so the shadow words are
   the same, and a swap waits for the flag to pass the slice and the top's
   fetch state first. The top's fetch can complete one cycle sooner, so
   ``STATUS.HOLD_ACTIVE``, the first dwell start after tracking starts and a
   swap whose refetch ends right at a dwell boundary can come one cycle
   earlier. The specification fixes none of these cycles, so this survivor
   stays.
9. ``age`` (``mbt_dwell_ctrl.sv``, the report line-up) is read only for a
   partition whose ``started`` bit is set, in the tap and the skew test, and
   ``started`` is reset. The bit is set in the same cycle that loads ``age``
   with 1, and every dwell start clears both, so the value that ``age`` holds
   before its first load never reaches a read. This survivor first appeared
   in top-signoff-8; the argument was made by reading the RTL, and no test
   or proof was run for it.

The command also set aside, by its rule for RAM pins and without a proof, a
partition's ``history_wen`` never reset in mut-top-1 and ``table_wen`` never
reset in mut-part-1, and it replaced five mutants of mut-top-1 and two of
mut-part-1 that its proof showed equivalent.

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
* Whether the partitions' active weights survive a core reset. Across BIST
  they are kept, apart from the swap owed by a dwell start before the stop,
  which ``stop_swap`` checks.
* The cycle at which BIST stops tracking, to within 10 periods.
* The response cycle of an SRAM access cut by BIST entry, and the cycles of
  ``STATUS.HOLD_ACTIVE`` and of a fetch that completes, which the
  specification leaves free. Two survivors of the mutant check change only
  these (see Survivors).
* Scan shift is not simulated here.
* The status capture when ``tck`` stops before the TAP has acted on a move
  and restarts within a few ``clk`` cycles of the end of a run (the interface
  specification, Status capture), which is not simulated.
* ``stop_swap`` places the stop from 3 cycles before to 5 cycles after the
  timer expiry and BIST's Update-DR from 2 to 7 cycles before it, at chosen
  phases of the period. Other offsets rest on the same partition logic and
  are not run. The bench reads the expiry from the ports, as two cycles
  before a batch's first command, so the offsets would shift for a design
  with another lag, though the verdicts would not. A ``CTRL`` write is taken
  only on ``aclk`` edges, so ``dwell_run`` falls an odd number of cycles after
  the dwell start, and the even offset 2 comes only from the BIST cases,
  whose Update-DR lands within about 0.8 cycle of its target. A period that
  ends 2 cycles after the expiry did not occur. A case with neither a batch
  nor a swap passes, because from the ports it looks like a stop before the
  dwell start, so the run is looser than the interface specification, which
  asks for the swap once the batch is released.
* ``reset_axi_ready`` and ``reset_axi_taken`` end at their first failing case,
  so on the broken slave copies of Results only one case of each was seen to
  fail.
* Both reset steps run only at ``aclk`` phase 0, because they follow
  ``reset_core``, which runs at that phase.
* ``reset_axi_taken`` places the fall only 3.8, 4.1, 4.4, 4.7 and 4.9 ns before
  the edge, and the release only at the fall plus 4, 5, 8, 11 or 12 ``clk``
  periods. The master sees the pins 5 ns before an edge there and half a
  ``clk`` cycle before it in ``reset_axi_ready``. Other fall times, delays and
  release points are not run.
* A fall of ``rst_n`` inside a register's setup and hold window can leave the
  register metastable. The RTL runs with zero delays cannot show that, so the
  settling of the ready outputs before the next edge is not checked here.
* The watch that the ready outputs change only at ``aclk`` edges runs only
  during the two reset steps. Its 0.5 ns slack suits the zero-delay runs of
  this page, and a netlist simulated with cell delays above 0.5 ns would trip
  it.
* The watch on ready rises reads the levels 0.5 ns after each ``aclk`` edge,
  so a ready that rises and falls again within that time is not seen by it.
