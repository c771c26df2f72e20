Design review
=============

The plan was reviewed before design work against the requirements alone, by reviewers who had no part in it. Each
reviewer worked concrete cases through the plan and reported only faults that a case could show. The table keeps
each finding with its severity, the fix that the plan took (or the reason for none) and the test or run that covers
it. Rows R1 to R14 come from the review of the plan, rows C1 to C5 from a second reading of the plan, rows S1 to
S13 from the review of the specification, and rows V1 to V10 from the review of the release 1.3 plan (specification,
section Three Schur steps) against the requirements, the specification, the interface document, the RTL of release 1.2
and the model. Each row states the design as it now stands, and open rows say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A feedforward filter confined to one block leaves 0.6 of the next symbol in each decision on a two-path channel
       (taps 0 and 15 equal), so a noise-free 16QAM +1 next to a -3 is sliced wrong.
     - High
     - Per-block filtering followed by a whitening recursion across the field, outputs stored, decisions in the
       opposite block order, with three Schur steps (specification, section Three Schur steps). The review's example
       (code 0 alone) and 16 codes on that channel are decided without error. Two steps left 37 wrong decision
       components in the 16-code slot.
     - Model and bench case ``twopath`` (noise-free 16QAM), whose run judges every decision against the symbols sent,
       on the RTL and on both netlists. The model with ``--steps`` 2 to 6.
   * - R2
     - The midamble reaches block 21 of field 1 and block 0 of field 2 through the channel, up to 0.44 of a symbol,
       and the error propagates through the feedback.
     - High
     - The estimate set carries the midamble's contribution to chips 352 to 366 and 496 to 510, which the
       feedforward job subtracts. The feedback state is cleared at the first block decided in each field. Open in
       part: the first decided block of each field gives exactly 0, but the slicer has no zero symbol, so the
       feedback of its decisions moves the soft outputs of the other blocks away from 0. Bench run ``midamble``
       counts 1,376 soft symbols beyond 1 LSB over the case's two slots, the largest 414 LSB (release 1.3's RTL at three
       steps, against 404 LSB at two steps in run F4).
     - Model and bench case ``midamble`` (all-zero data, soft output 0 within 1 LSB in the first decided block; the
       16QAM slot decided without error in the edge blocks).
   * - R3
     - The generator state after a step (648 complex values) does not fit one 256-word bank.
     - Medium
     - The job program places every matrix in pair and row-major layouts spread over idle banks, with a memory map
       per job.
     - Address-range checks in the model and RTL assertions; one Schur step compared with a double-precision block
       Cholesky in the model.
   * - R4
     - One Schur step is about 12,500 MACs, so the budget holds 2.5 steps while a strong channel needs about 7.
     - High
     - The specification sets the step count from a convergence test with a cap, recounts every job and lists a
       miss with its cause.
     - The model's per-job count and steps to convergence; ``bench_slot_cycles``.
   * - R5
     - Masked, faded or saturated codes make a pivot zero.
     - High
     - Zero responses and a unit diagonal for masked codes, per-slot scaling from the largest diagonal, noise loading
       from the set-up, a floor on the rsqrt input with a status flag.
     - Bench cases ``light`` and ``pivots``; an RTL assertion that every rsqrt input is positive.
   * - R6
     - A reset of one domain during a set-up transfer loads defaults or a mix into the core.
     - High
     - The transfer registers have no reset and change only while the handshake is idle. The core loads a set only
       on the synchronized request's rising edge, and keeps its previous set otherwise. After a core reset it holds
       no set and drops slots until the next commit.
     - Bench runs with each reset at its minimum length in each core cycle of a set-up transfer.
   * - R7
     - Slots carry no identity across drops and resets, so a dropped slot's estimate set is paired with the next
       slot's samples.
     - High
     - Slot numbers on the sample stream (``smp_slot``) and in the estimate header (``est_first``), pairing by
       number, and a trailer word with slot number and status for every slot.
     - Bench back-pressure run (``sym_ready`` low for 1.2 slots, ``est_valid`` low for 2 slots) and core resets at
       each word of an estimate set.
   * - R8
     - A ``sym_ready`` that only feeds a register lets a word be taken twice.
     - Medium
     - ``sym_ready`` drives the output registers' load enable through a buffer tree and a 2:1 mux, and a registered
       copy updates the fill level.
     - Port assertions in the bench under random ``sym_ready``; the ``sym_ready`` paths in the func timing report.
   * - R9
     - An access in the first cycles after a reset meets logic still in reset.
     - Medium
     - ``apb_pready`` registered, with one wait state (see S9). The sample port's dead time is stated and a missed
       start counts as a dropped slot.
     - Bench run with an APB access and a sample start in each of the first three cycles after each reset.
   * - R10
     - Shared channels of 100 um cannot carry two macros' buses.
     - High
     - ``A_BM`` tied high and shared channels of 150 um. Run F3 still overflowed across the macros at 150 um, so the
       shared channels are 190 um and the lone channels 220 um from run F4 on. From run F5 on the macros are closed
       to signal routing below Metal5, W3 is 381 um and E2 340 um.
     - Global route after placement, with overflow at each channel mouth (runs F3 and F4, trials G10 to G15). The
       global-route stage fails on any overflow from run F5 on.
   * - R11
     - An early macro clock of 0.5 ns covers only half the SRAM input hold.
     - Medium
     - The macro clock pins are taken about 1.1 ns early at the slow corner, ahead of the wrapper clock gates.
     - Hold reports to every macro ``A_DIN`` and ``A_ADDR`` after clock tree synthesis, per corner, with the hold
       buffers counted.
   * - R12
     - The stage budget left out the 5% data derate.
     - Medium
     - Stages are planned at about 7.15 ns of slow-corner logic.
     - Placed timing at the slow corner with scan flops, clock gates, OCV and uncertainty.
   * - R13
     - The feedback unit was sized at 2,500 cells instead of about 6,000.
     - Medium
     - Budget 6,000 cells and keep ``LANES`` at 4 or more.
     - Synthesis of ``jd_feedback`` and one lane alone, and the first full count.
   * - R14
     - The locked cell count allows 96,000 cells.
     - None
     - No change. The lock is a ceiling of twice the plan. The project holds its own count to 32,000 by the
       ``LANES`` rule.
     - The cell count at every synthesis, in the run records.
   * - C1
     - While ``sym_ready`` is low, the feedback unit still reads ``B`` in ``fb0`` to ``fb3`` and ``v`` in the response
       buffer when the next slot's detection would overwrite them.
     - High
     - Explicit release. The scheduler starts the next slot only after the feedback unit has released the response
       buffer, and the lane array waits on ``fb_free`` before its first operation on ``fb0`` to ``fb3``.
     - Scheduler unit test (feedback unit stopped by the symbol port), bench run ``backpressure``.
   * - C2
     - Scan chains that cross between the two clock trees keep only 50 ps of hold margin when the tester skews the two
       clock pins.
     - Medium
     - A retiming flip-flop on the inverted launching clock at each crossing, stated in the specification, section
       Clocks, resets and modes. Built by the flow's scan stitching as ``scan_retime_flop`` in chain 0, the only chain
       that crosses.
     - Scan shift simulation through every chain on the flow's netlist (``make scan-sim``), with the two clock pins in
       phase. A run with the tester's skew between the pins is not written.
   * - C3
     - A committed set is not tied to a slot, so it can apply to a slot whose build or decisions began with another
       set.
     - High
     - ``FIRST_SLOT`` names the first slot of the set, which is copied into each slot at its accepted header and kept
       to its trailer.
     - Bench run ``setups``, scheduler unit test (set-up committed for a later slot).
   * - C4
     - After a core reset, samples cannot be matched to estimate sets, so a slot can be detected with another slot's
       responses.
     - High
     - Slot numbers on ``smp_slot`` and in the header sent with ``est_first``. A header is accepted only for a stored
       slot of the same number.
     - Scheduler unit test (core resets at estimate words 1 to 288), bench runs ``resets`` and ``set_resets``.
   * - C5
     - An APB reset during a set-up transfer lets the core load a cleared or mixed set.
     - High
     - Transfer registers without reset, written only by an accepted ``COMMIT``. The core loads them only on the
       synchronized request's rising edge.
     - APB register unit test (each reset in each core cycle of a transfer), bench runs ``transfer`` and ``resets``.
   * - S1
     - The builder rewrites the response buffer while the slot before is still detected or decided, either at once
       when slots come back to back or after a long ``sym_ready`` stall.
     - High
     - A header is accepted only when the response buffer is free, from the slot before's trailer on, and is held
       with ``est_ready`` low until then.
     - Scheduler unit test (no response writes while the feedback unit reads), bench run ``backpressure``.
   * - S2
     - A slot whose set ends early, runs long or never comes keeps its sample buffer, and every later slot is dropped.
     - High
     - Slots are detected in the order they started. A bad set drops its slot (trailer status 0x12). A slot still
       waiting is dropped when a later header is accepted, when a later ``smp_first`` needs its buffer, or, at the
       head of the slot order, when a later ``smp_first`` finds fewer than two free places.
     - Scheduler unit test (bad sets, older slot without its set, sets that never come, free buffer with one place),
       bench run ``drops``.
   * - S3
     - Codes 17 to 25 dB below the strongest clip ``H`` without a floor flag and corrupt the other codes.
     - High
     - The diagonal lane of ``chol`` scales ``max(p, FLOOR)``, so a floored code gets ``sqrt(FLOOR)`` on its diagonal,
       and ``FLOOR`` is 257. In the reviewer's two-code case the leak of code 0 into code 1 fell from 0.48 to 0.73 of a
       symbol to at most 0.07, and code 1 is flagged.
     - Model case study, bench case ``pivots``, ``jd_lane`` unit test with floored scale passes.
   * - S4
     - The cycle estimate misses 30,000 because ``copy_ht``'s port cycles and the feedback unit's block period were
       undercounted.
     - Medium
     - Field 2's output job runs from block 21 down, stores v in ``gen0``, and pulses each finished block, so the
       feedback unit decides while the job runs. The workload run measured 29,734 cycles at two steps, down from
       30,600, and measures 29,782 at three steps in release 1.3 (section Three Schur steps).
     - Bench run ``workload`` (``FIGURE slot_cycles``).
   * - S5
     - Trailers of dropped slots have no order, storage or content rule, and headless words after a core reset have
       no slot number.
     - Medium
     - A slot order of 8 places sets the detection and trailer order. A slot dropped without a place is only counted.
       A headless run is one drop with one trailer, numbered from its first word's ``smp_slot``.
     - Scheduler unit test (burst of truncated slots), bench run ``drops``.
   * - S6
     - An APB reset during ``COMMIT`` hands the core a cleared set.
     - Medium
     - As C5.
     - As C5.
   * - S7
     - An ``est_ready`` that holds a header in its own cycle does not fit the port budget.
     - Medium
     - ``est_ready`` is registered. The header is taken into the builder's input register and judged there, with
       ``est_ready`` low until the decision.
     - Response builder unit test (``est_ready`` low while a header waits), bench runs.
   * - S8
     - The feedback unit and the lane array share the response buffer with no arbitration rule.
     - Medium
     - The lane array has priority, and the feedback unit requests ``v`` words ahead and holds up to three.
     - Bench runs ``workload`` and ``backpressure`` (exact output).
   * - S9
     - ``apb_pready`` registered from ``apb_psel`` alone gives no wait state.
     - Low
     - ``apb_pready`` comes from the access state, low in the first access cycle and high in the second.
     - APB register unit test (one wait state), bench run ``apb``.
   * - S10
     - The reciprocal square root is 1.0 from the exact step at powers of four, not within 0.8.
     - Low
     - The RTL and the model clamp ``m`` at 2047, and the Detection section says within 1.0 of a step.
     - ``jd_rsqrt`` unit test against the model for every ``p``.
   * - S11
     - The memory map frees ``fb0`` to ``fb3`` at ``feedback``, but ``taps`` and ``whiten`` still use them.
     - Low
     - The lane array uses them up to ``whiten`` and takes them only after the feedback unit's release, and the memory
       map says so.
     - Bench runs, with the scheduler's assertion on lane starts.
   * - S12
     - The minimum reset length does not follow from its cycles.
     - Low
     - One length per reset in mode ``func``, the longer of its two cycle counts, which do not add.
     - Bench runs ``resets`` and ``transfer`` at those lengths, APB register unit test.
   * - S13
     - ``z`` has about 10% headroom in all-16QAM slots and clips in a few.
     - Low
     - The Detection section states the margin measured by the model, 1,495 of 2,047 (2.7 dB) over 90 random
       full-load slots, with no clip. A clip near a diagonal of 2^14 is possible by reasoning and has no directed case.
     - Model run over 90 random full-load slots.
   * - V1
     - The plan held each lane's rounded first pass of a pivot group. The scale pass needs
       ``w = sat12(round(acc >> (e + 4)))`` with ``e`` from this very pivot's ``INV[r]``, unknown when the lanes must
       free their accumulators. A value rounded before ``e`` is known and again after differs from the model: a 12-bit
       hold changes 686 of the 704 soft words of ``workload`` slot 0 in the model.
     - High
     - Each lane holds the pivot group's accumulator, bits 3 and up saturated to 20 bits per component, and the scale
       pass rounds the held value. Dropping bits 2 to 0 changes no rounding for ``e`` of 0 to 7, and a value that the
       hold clips still saturates the 12-bit result.
     - ``jd_lane`` unit test with held groups and scale passes in the middle of later groups, which fails when the
       held bit range or the clip moves. ``jd_lane_array`` unit test, cases ``full``, ``light`` and ``pivots``. Bench
       runs ``workload``, ``pivots`` and ``twopath``.
   * - V2
     - Every group of a ``chol`` row scales by ``INV[r]``, not only the pivot group. In ``chol0`` the later groups of
       rows 0 to 11 end 1 to 12 cycles after the pivot group, before ``INV[r]`` is back, and would scale by the
       previous slot's ``INV`` or, after a core reset, by unknown values. A later pivot could reach the reciprocal
       square root unit while it is busy.
     - High
     - The last term of every other group of a ``scale`` operation issues only once ``INV`` of its row is valid, and
       the valid flags are cleared when a ``pivot`` operation opens. A pivot group's last term waits while the pivot
       before it has not issued its scale pass, so the unit takes one pivot at a time.
     - ``jd_lane_array`` unit test, case ``full`` (every ``G`` word of ``chol0`` to ``chol2``). Bench run ``workload``,
       whose first slot is the first after a core reset.
   * - V3
     - A masked code's 32 zero values of ``a`` go to 32 half words of one generator bank, one request a cycle, but the
       builder gave a masked code 16 cycles. Half of them would keep the previous slot's data and couple the masked
       codes into the active ones (``light`` slot 2, ``setups``, ``sparse``, ``twopath`` slots 0 and 1).
     - Medium
     - A masked code takes 32 cycles in the builder, and the interface document says so.
     - ``jd_response_builder`` unit test, which checks after every build that each half word of ``a`` was written
       exactly once with the response value, with masks 0x5555, 0x8001, 0x0001, 0xF00F, 0x00FF and 0x1234. It fails
       with 16 cycles. Bench runs ``light``, ``setups`` and ``twopath``.
   * - V4
     - One count of outstanding results per group would make the later groups of a ``chol`` row wait for the row's own
       held pivot group, about 55 cycles a ``chol``.
     - Medium
     - Each group counts the results of earlier rows apart from those of the current row, and a drain waits only for
       the earlier rows.
     - ``jd_lane_array`` unit test, case ``full``, with the waits of each operation printed. Section Three Schur
       steps gives them.
   * - V5
     - The plan's margin of about 140 cycles rested on the model, which undercounted the engine of release 1.2 by 473
       cycles.
     - Medium
     - The cycle table gives the engine's own figures from the testbench, and ``copy_ht`` became a MAC operation with
       only a ``mem`` start, which saves 124 cycles in the engine. Further leads that are not taken are the wait for the
       writes of the operation before where the next one does not read them (about 100 cycles) and the fifth token of
       a column-order copy (32).
     - Bench run ``workload`` (``FIGURE slot_cycles`` against 30,000, from slots that run every step).
   * - V6
     - Sections of the specification other than the plan still described release 1.2: operations (``pivot``,
       ``drain``, ``norm``), word formats (``A_BM`` tied high), the bank table, the memory map, the job program, the
       cycle budget, ``STEP_CAP`` and the feedback unit's use of the feedback banks.
     - Medium
     - Each of these sections, the interface document (a masked code's 32 cycles) and rows R1 and S4 were updated with
       the change.
     - ``jd_lane_array`` unit test of the bank table, ``make cases`` and ``make rebuilt``.
   * - V7
     - The builder's new write bus to ``gen0`` and ``gen1`` leaves W2 and enters W3 through the centre band, and the
       builder grows by about 1,300 cells in W2, which overflowed into W1 before (trial G13).
     - Low
     - The builder drives one registered 32-bit value with a registered half mask, copied onto both halves at the
       wrapper, and only the two generator wrappers register the mask. The placement and global route of the new
       netlist judge the channels.
     - Global route of the release 1.3 netlist with overflow at the W2 and W3 mouths, and placed timing at slow of
       the builder's paths.
   * - V8
     - The new waits of the issue (``INV`` of the candidate's row, the outstanding results of two groups) add selection
       logic in front of ``issue``, which drives the token select and every bank request.
     - Low
     - Each wait is a flip-flop loaded with the candidate, or an AND of four registered busy flags with four registered
       group flags, so ``issue`` sees no arithmetic and no wide selection.
     - Placed and routed timing of the ``issue`` path at slow on both Liberty revisions.
   * - V9
     - The builder now writes ``gen0`` and ``gen1``, which the lane array and the feedback unit (``v`` of field 2) also
       use. Back-to-back slots, a slot dropped during or after its build, a core reset during the build or the third
       step, and a set-up change between slots were worked through the scheduler.
     - None
     - The scheduler holds one slot from its accepted header to its trailer, accepts a header only after the feedback
       unit has released its banks, and starts the lane array only after the build, so the builder's requests never
       meet the others. The builder's input of ``gen0`` and ``gen1`` is selected with the same owner signal as
       ``u_rsp``.
     - Simulation assertions in ``suleja_jd``: no lane array or feedback unit request of ``gen0`` or ``gen1`` while
       the builder owns them, and no builder write outside that ownership. Bench runs ``backpressure``, ``drops``,
       ``resets`` and ``set_resets``.
   * - V10
     - ``NSH`` from the builder, and slots whose pivots repeat at step 1 or 2.
     - None
     - A code's sum of squares is at most 520,093,696, within 29 bits, and an all-zero slot gives ``NSH`` 1. The squares
       are taken from the saturated stored values (``pivots`` slot 2). At a cap of 3 the model stops ``light`` slot 0
       after step 1 and ``light`` slot 2, ``pivots`` slot 2, ``setups`` and ``clamp`` after step 2, so both skips run in
       existing cases.
     - ``jd_response_builder`` unit test of ``NSH`` against the model. Bench runs ``light``, ``pivots`` and
       ``setups``.
