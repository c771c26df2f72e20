Design review
=============

The plan was reviewed before design work against the requirements alone, by reviewers who had no part in it. Each
reviewer worked concrete cases through the plan and reported only faults that a case could show. The table keeps
each finding with its severity, the fix that the plan took (or the reason for none) and the test or run that covers
it. Rows R1 to R14 come from the review of the plan. Rows C1 to C5 come from a second reading of the plan, and rows S1
onwards from the review of this specification.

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
       opposite block order.
     - Model and bench case ``twopath`` (noise-free 16QAM, decisions equal to the symbols sent).
   * - R2
     - The midamble reaches block 21 of field 1 and block 0 of field 2 through the channel, up to 0.44 of a symbol,
       and the error propagates through the feedback.
     - High
     - The estimate set carries the midamble's contribution to chips 352 to 366 and 496 to 510, which the
       feedforward job subtracts. The feedback state is cleared at the first block decided in each field.
     - Model and bench case ``midamble`` (all-zero data, soft output 0 within 1 LSB).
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
     - ``apb_pready`` registered from ``apb_psel`` alone (one wait state). The sample port's dead time is stated and
       a missed start counts as a dropped slot.
     - Bench run with an APB access and a sample start in each of the first three cycles after each reset.
   * - R10
     - Shared channels of 100 um cannot carry two macros' buses.
     - High
     - ``A_BM`` tied high and shared channels of 150 um.
     - Global route after placement, with overflow at each channel mouth.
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
