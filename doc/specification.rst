Suleja-JD specification
=======================

Suleja-JD is the joint detector of a TD-SCDMA handset modem. It takes one downlink timeslot of chip samples from two
antennas and the channel estimates of up to 16 codes at spreading factor 16, and returns the slot's soft symbols with
their code index. Detection is a blockwise decision-feedback equalizer. The block correlates the combined responses into
a block-tridiagonal system matrix, factors it by the block Schur recursion, derives a feedforward filter and a feedback
matrix from the converged factor, whitens each data field across its blocks and then decides the blocks in reverse
order, subtracting the interference of the block decided just before.

The block is one flat level, ``suleja_jd``, closed in IHP SG13G2 on the yield-approved cell subset at 115 MHz, with
ten single-port SRAM macros.

Slot and data flow
------------------

A timeslot holds 864 chips: data field 1 (chips 0 to 351), the midamble (352 to 495), data field 2 (496 to 847) and the
guard period (848 to 863). A data field carries 22 symbols per code, so it is 22 blocks of 16 symbols, one symbol of
every code per block. Symbol ``k`` of block ``n`` is spread by the 16-chip code of code ``k`` over chips ``16n`` to
``16n+15`` of its field, and the 16-tap channel stretches it over 31 chips. A block therefore overlaps only the next
block, and the system matrix of a field is block tridiagonal with equal blocks.

For slot ``s`` the work runs in this order.

1. The sample writer stores slot ``s`` in a free sample buffer while the lane array reads slot ``s-1`` from the
   other.
2. Once slot ``s-1`` has left the feedback unit, the response builder takes slot ``s``'s estimate set with a copy of
   the set-up, builds the combined response of every code and antenna, and stores them in the response buffer. It
   hands the set's midamble values to the sample writer, which stores them in the spare words of the slot's sample
   buffer.
3. Once the slot's samples are complete and its responses built, and every slot that started before it has left, the
   scheduler starts the lane array's job program. Slots are therefore detected in the order in which they started.
4. The feedback unit decides field 1 once its feedforward outputs are complete and each block of field 2 as soon as
   the lane array has written it, and sends soft symbols and a trailer word to the symbol port. The sample buffer is
   free again when the job program ends, and the response buffer when the trailer has entered the symbol buffer.

A slot that cannot be completed is dropped and counted. It gets a trailer in its place in the order when it holds a
place. A complete slot whose set never comes is dropped by a later accepted header, by a later slot that needs its
buffer, or, at the head of the order, by a later slot that finds fewer than two free places, so that no input stops
the order. The interface document gives the drop rules and what is seen at the ports.

Interface
---------

The ports, stream formats and registers are specified in the interface document, Suleja-JD interface.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Macro
     - Words
   * - 0
     - ``u_smp0``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512
   * - 1
     - ``u_smp1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512
   * - 2
     - ``u_rsp``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512
   * - 3
     - ``u_gen0``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256
   * - 4
     - ``u_gen1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256
   * - 5
     - ``u_fft``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512
   * - 6 to 9
     - ``u_fb0`` to ``u_fb3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 each

In the job program, bank ``SMP`` means the sample buffer of the slot being detected (bank 0 or 1). An address beyond a
256-word bank's size wraps, so bit 8 is ignored there.

Word formats
~~~~~~~~~~~~

A complex word holds two complex values: value 0 in bits 31:0 and value 1 in bits 63:32, each with a signed 16-bit
in-phase part in the low half and quadrature part in the high half. The value index ``v`` of a complex value is
``2 * word + half``.

A sample word holds chips ``2m`` (bits 31:0) and ``2m+1`` (bits 63:32) of a slot, each in the ``smp_data`` format. The
element index ``e`` of a sample is ``2 * chip + antenna``, so the word is ``e / 4``. Words 0 to 431 hold the slot's
chips. Words 432 to 463 hold the midamble contributions as complex words, in the estimate set's order. Words 464 to
511 are not used.

Every write is a whole word, except the response builder's writes of ``a`` to ``gen0`` and ``gen1``, which write one
complex value into one half of a word. The two 256-word wrappers of the generator banks therefore drive ``A_BM`` from a
registered half-word mask, which is open for every other write. The other wrappers tie ``A_BM`` high, and every
wrapper ties ``A_DLY`` high and the BIST inputs inactive.

Memory wrappers
~~~~~~~~~~~~~~~

A request (enable, write enable, address, write data) presented in cycle ``c`` is registered at the end of ``c``, reaches
the macro at the next edge, and the read word is registered at the edge after. The read data is therefore valid in
cycle ``c + 3``. A wrapper accepts one request every cycle.

Each request enables the macro for exactly one cycle, the cycle after the request. ``A_MEN`` is high in that cycle
with ``A_WEN`` high for a write or ``A_REN`` high for a read, never both, so no access is a write-through and the
read word stays on ``A_DOUT`` until the next read. While ``A_MEN`` is low, the macro ignores ``A_WEN`` and ``A_REN`` and
does nothing. A bank gets requests only from the units and in the operations of the table below,
and its ``A_MEN`` stays low at every other time, including while the lane array is idle.

.. list-table:: Requests to each bank
   :header-rows: 1
   :widths: 14 43 43

   * - Bank
     - Written by
     - Read by
   * - ``u_smp0``, ``u_smp1``
     - The sample writer, while it fills the buffer with a slot's chips and midamble words
     - The lane array in ``lead1``, ``filter1``, ``lead2`` and ``filter2`` of the slot that the buffer holds
   * - ``u_rsp``
     - The response builder, from the accepted header to the end of the build. The lane array in ``whiten``,
       ``copy_ht`` and ``output1``
     - The lane array in ``corr0``, ``corr1``, ``taps``, ``filter1``, ``filter2`` and ``output2``. The feedback unit
       (``v`` of field 1) during its slot, in cycles without a lane array request
   * - ``u_gen0``
     - The response builder (``a``, half words), from the accepted header to the end of the build. The lane array in
       ``solve``, ``taps`` and ``output2``
     - The lane array in ``corr0``, ``corr1``, ``chol`` of step 1 on, ``solve``, ``feedback``, ``lead1``,
       ``filter1``, ``lead2`` and ``filter2``. The feedback unit (``v`` of field 2) during its slot, in cycles
       without a lane array request
   * - ``u_gen1``
     - The response builder (``a``, half words), from the accepted header to the end of the build. The lane array in
       ``solve``, ``lead1``, ``filter1``, ``lead2`` and ``filter2``
     - The lane array in ``corr0``, ``corr1``, ``chol`` of step 1 on, ``solve``, ``feedback``,
       ``filter1``, ``output1``, ``filter2`` and ``output2``
   * - ``u_fft``
     - The lane array in ``corr0``, ``corr1``, ``inverse``, ``taps``, ``whiten`` and ``copy_ht``
     - The lane array in ``chol``, ``solve``, ``copy_h``, ``feedback``, ``lead1``, ``filter1``, ``lead2``, ``filter2``
       and ``output2``
   * - ``u_fb0``
     - The lane array in ``corr0``, ``corr1``, ``solve`` and ``feedback``
     - The lane array in ``chol``, ``solve`` and ``whiten``. The feedback unit (taps) during its slot
   * - ``u_fb1``, ``u_fb2``
     - The lane array in ``chol``, ``inverse``, ``copy_h`` and ``feedback``
     - The lane array in ``chol``, ``inverse``, ``taps``, ``whiten``, ``copy_ht`` and ``output1``. The feedback unit
       (taps) during its slot
   * - ``u_fb3``
     - The lane array in ``chol`` and ``feedback``
     - The lane array in ``chol``, ``solve`` and ``inverse``. The feedback unit (taps) during its slot

``u_fft`` therefore serves the lane array alone. The response builder writes ``gen0`` and ``gen1`` only while it owns
the response buffer, which is after the slot before has left the feedback unit, so neither the lane array nor the
feedback unit uses them then. The ``jd_lane_array`` unit
test checks the lane array's rows of this table operation by operation against the model, and the pins of all ten
macros at every access. The pins are not visible at the block's ports, so the top-level testbench cannot see a read
enable held on during writes.

Lane array engine
-----------------

The lane array runs a fixed job program, one operation at a time. ``LANES`` lanes (4) each hold one complex
accumulator. In every term cycle, lane ``l`` adds the product of an operand ``a`` and an operand ``b_l``. The upper 12
bits of each 16-bit component are multiplied (``x[15:4]``, signed), and a sample is taken as the 16-bit value
``s * 256``. Conjugation negates the imaginary part after this truncation, so ``conj(x)`` multiplies as
``(x_re[15:4], -x_im[15:4])``. The accumulator is 40 bits per component and never wraps in the program, so the order of
the terms does not change a result. The job program, its constants and its memory map are in section Detection.

Operations
~~~~~~~~~~

A MAC operation produces an output matrix row by row. Row ``r`` has up to four groups ``g``, and lane ``l`` of group
``g`` produces column ``j = 4g + l``. The loops are, outermost first: block ``b`` (0 to ``nblk-1``), row index ``o`` (0
to ``rows-1``, with ``r = o``), group ``g`` (those selected by ``gsel``), segment, and term ``t``. A reversed operation
runs its blocks from ``nblk-1`` down to 0 and its rows with ``r = rows-1-o``. ``gsel`` is one of ``all`` (0 to 3),
``upper`` (``g >= r/4``), ``lower`` (``g <= r/4``) or ``diag`` (``g = r/4``).

Each of up to three segments has its own term range and operands. Its terms run from ``t_lo`` to ``t_hi - 1``, where
``t_lo`` is 0, ``r+1`` or ``4g`` and ``t_hi`` is a constant ``n``, ``r`` or ``4g+4``. An empty range gives no term. A
segment can be limited to one block index. Term ``t`` splits into ``t_low = t mod tmod`` and ``t_high = t / tmod``, with
``tmod`` 16, 31 or 32.

* Operand ``a`` comes from one bank. Its index is
  ``base + s_blk*b + s_row*r + s_grp*g + s_low*t_low + s_high*t_high``: a value index for format ``c16``, or an element
  index for format ``smp8``.
* Operands ``b_0`` and ``b_1`` are the two values of one word of bank ``X``, and ``b_2`` and ``b_3`` the two values of the
  word at the same address in bank ``Y``. The word address follows the same affine form.
* Either operand can be conjugated, and a segment can subtract its products.

The accumulators start at zero, at ``ONE * 2^shift`` on the real part in the lane whose column equals ``r`` and zero
elsewhere (``ident``), or at the two words of a matrix in pair layout, each component multiplied by ``2^shift``
(``mem``). ``shift`` is the operation's own shift, without ``NSH``.

At the end of a row and group the lanes write back. Each lane rounds its accumulator, right shifted by
``sh = shift + NSH`` (``NSH`` only where the operation says so; ``sh`` is never negative), by adding half of the last
kept bit before the shift, and saturates to 16 bits per component. With ``r12`` the result keeps 12 bits instead: the
lane shifts by ``sh + 4`` with the same rounding, saturates to 12 bits and stores the value times 16, so that the low
four bits are zero and a later ``x[15:4]`` is exact. Options then apply in this order.

* ``noise``: the lane whose column equals ``r`` adds ``NOISE`` to its real part, saturating.
* ``unit``: the lane whose column equals ``r`` and whose code is masked out gives ``ONE``.
* ``pivot``: the lane whose column equals ``r`` sends ``p``, the real part of its 16-bit result (shift ``sh``, no
  ``r12``), to the reciprocal square root unit. The unit returns ``INV[r] = (m, e)`` for ``max(p, FLOOR)`` and flags code
  ``r`` if ``p < FLOOR``. The unit takes one pivot at a time.
* ``scale``: every lane forms ``w = sat12(round(acc >> (e + 4)))`` from its accumulator for each component, then
  ``sat12(round((w * m) >> 10)) * 16``, with ``m`` and ``e`` from ``INV[r]``. In the group of a ``pivot``, the lane
  whose column equals ``r`` takes ``max(acc, FLOOR << sh)`` for its real part, so that the diagonal of the result is
  ``sqrt(max(p, FLOOR))``. An operation without ``pivot`` uses the ``INV`` values of the last ``pivot`` operation.
* ``lzero``: lanes whose column is below ``r`` give zero.

The lanes do not wait for ``INV[r]``. Each lane holds the pivot group's accumulator, bits 3 and up saturated to 20 bits
per component, while the next groups and rows issue. Dropping bits 2 to 0 changes no rounding for ``e`` of 0 to 7, and
a value that the hold clips still saturates the 12-bit result. The pivot group's scale pass issues from the hold once
the unit has taken the pivot and given ``e``, and its ``m`` is ready before the pass multiplies. The last term of any
other group of a ``scale`` operation issues only once ``INV`` of its row is valid, and a pivot group's last term waits
while the pivot before it has not issued its scale pass. ``NSH`` is the value that the response builder gives with the
slot.

An operation writes its results to a destination in pair layout, to one in row-major layout, or to both. In pair
layout, lanes 0 and 1 form one word of bank ``X`` and lanes 2 and 3 the word at the same address in bank ``Y``, at
``base + d_blk*b + d_row*r + g``. With ``gsplit``, groups 1 and 3 use a second pair of banks and every group uses
``g/2`` in place of ``g``. In row-major layout the row goes to one bank, at words ``base + d_blk*b + d_row*r + 2g`` and
``+ 1``. Every address is taken modulo the bank size. The filter and output operations, for example, write ``z`` and
``v`` in row-major layout only.

With ``drain`` set, the last term of each segment whose range ends at ``r`` in group ``g`` waits until every write of
group ``g`` from the operation's earlier rows has reached its bank, and in a ``pivot`` operation also every write of
group ``r/4``. That term reads row ``r-1`` of the operation's own output in group ``g`` (operand ``b``), and in
``chol`` the value ``G[r-1][r]`` of group ``r/4`` (operand ``a``, row-major). Other terms read only earlier rows, which
have landed because their own last terms waited the same way. A pivot group's result counts as outstanding until the
writes of its scale pass have landed. Within a group, results land in row order. The groups of one row land in any
order, and the pivot group may land last.

An operation starts once every write of the operation before it has reached its bank.

A copy operation writes a 16-column matrix ``M`` in pair layout to two banks, at ``base + 4r + g``. It reads ``M[r][c]``
from one bank as value ``src + 16r + c`` (row order, two words for each row and group) or ``src + r + col*c`` with
``col`` 16 or 64 (column order, four words for each pair of rows and group).

The Schur job runs up to ``STEP_CAP`` steps. After the ``chol`` operation of step ``s >= 1``, when every ``INV[r]``
has the same ``e`` as in step ``s-1`` and an ``m`` within ``CONVERGED_LSB``, the step's ``solve`` is skipped and the job
goes on with the operations after the Schur job.

Matrix layouts
~~~~~~~~~~~~~~

A 16-column matrix ``M`` in pair layout at ``(X, Y, base)`` keeps ``M[r][4g], M[r][4g+1]`` in word ``base + 4r + g``
of bank ``X`` and ``M[r][4g+2], M[r][4g+3]`` in the same word of bank ``Y``. In row-major layout at ``(Z, base)`` it keeps
``M[r][2q], M[r][2q+1]`` in word ``base + 8r + q``, so ``M[r][c]`` is value ``2*base + 16r + c``.

.. include:: detection.rst

Three Schur steps
~~~~~~~~~~~~~~~~~

Release 1.3 raises ``STEP_CAP`` from 2 to 3, so that the 16-code slot of case ``twopath`` (16QAM on every code, taps 0
and 15 equal on both antennas, no noise, ``NOISE`` 16) is decided without error. It was the one slot of the cases that
two steps left wrong. The convergence test is unchanged: after ``chol`` of step 1 or 2, a step whose ``INV`` values all
repeat those of the step before skips its ``solve``, and the job goes on with ``inverse``. The model decides the slot
again at any cap with ``python3 model/gen_cases.py --steps N twopath``, which prints the case's slot notes and writes no
case files.

.. list-table:: Case ``twopath``, 16-code slot, by step cap (model)
   :header-rows: 1

   * - Steps
     - Wrong decision components (of 1,408)
     - Soft SNR
   * - 2 (release 1.2)
     - 37
     - 14.2 dB
   * - 3 (the design)
     - 0
     - 20.4 dB
   * - 4
     - 0
     - 23.0 dB

.. list-table:: Schur steps that each case's slots take at ``STEP_CAP`` 3 (model)
   :header-rows: 1

   * - Case
     - Slots (code mask)
     - Steps, with ``solve`` of the last step run or skipped
   * - ``workload``
     - 0 to 2 (0xFFFF)
     - 3, run (every step)
   * - ``twopath``
     - 0 and 1 (0x0001), 2 (0xFFFF)
     - 3, run (every step)
   * - ``midamble``
     - 1 (0xFFFF)
     - 3, run (every step)
   * - ``pivots``
     - 0 and 1 (0xFFFF), 2 (0xFFFF)
     - 3, run. Slot 2: 3, skipped
   * - ``light``
     - 0 (0x0001), 1 (0x00FF), 2 (0x5555)
     - 2, skipped. 3, run. 3, skipped
   * - ``setups``
     - 0 and 1 (0x0F0F), 2 (0xF0F0)
     - 3, skipped
   * - ``sparse``
     - 0 to 2 (0x0101)
     - 2, skipped
   * - ``clamp``
     - 0 (0xFFFF)
     - 3, skipped

A slot that stops after ``chol1`` takes 27,031 program cycles in the model and one that stops after ``chol2`` 28,638,
against 29,279 for a slot that runs every step. The workload's slots run every step, so ``bench_slot_cycles`` comes
from full-load slots that run every step.

A third step adds ``chol2`` and ``solve2``, 1,165 and 745 cycles in the engine of release 1.2 (``jd_lane_array`` unit
test, case ``full``). Since the factor is computed once a slot and serves all 44 data blocks, the step costs about 43
cycles a data block. Release 1.2's workload slot took 29,734 cycles in the testbench (run R5's commit), of which
29,618 were the job program, so at three steps it would take about 31,640. The program's issue cycles (one per term,
``mem`` start and copy read) are fixed by the matrices at four lanes, and the rest are waits. Release 1.3 removes the
waits and the operations listed below.

* The response builder writes the pair-layout copy ``a`` into ``gen0`` and ``gen1`` while it builds the responses,
  each value into its half word, so ``copy_a`` leaves the program. The half-word writes go out between the builder's
  response words, and the build ends 7 cycles later after the last estimate word than before. A masked code takes 32
  cycles in place of 16 for its zero values.
* The builder also forms the squared norm of every code's response from the same values and gives ``NSH`` with the
  slot, so ``norm`` leaves the program.
* ``output1`` reads ``HT`` from the inverse's own pair output ``ht_temp`` in ``fb1`` and ``fb2``, which holds the same
  values as ``ht_x`` and ``ht_y``. Its writes of ``v`` to the response bank then meet no read there. The feedback
  unit starts a slot only after ``output1``, so the lane array holds the feedback banks from ``corr0`` up to
  ``output1``. ``output2`` keeps reading ``ht_x`` and ``ht_y``, since the feedback unit reads the feedback banks then.
* The lanes hold a pivot group's rounded first pass while the next groups and rows issue, and the scale pass of the
  pivot group issues once ``INV[r]`` is ready, so a ``pivot`` no longer stops the issue for 12 cycles a row.
* The last term of a ``drain`` segment waits only for the earlier rows' results of its own group, and in ``chol``
  also of group ``r/4``, whose row-major output holds its operand ``a``. These are the only words of the operation's
  own output that the term reads.
* ``copy_ht`` becomes a MAC operation whose groups have only a ``mem`` start from ``ht_temp``, one issue cycle a group
  with no bank conflict, in place of the row-order copy from ``ht_row`` in the FFT bank that it also wrote. Its words
  are the same.

.. list-table:: Full-load slot that runs every step, cycles at four lanes
   :header-rows: 1

   * - Operations
     - Engine, two steps (release 1.2, testbench run ``workload``)
     - Model, three steps
     - Engine, three steps (testbench run ``workload``)
   * - ``copy_a``, ``norm``
     - 653, 260
     - --
     - --
   * - ``corr0``, ``corr1``
     - 2,493, 1,933
     - 2,492, 1,932
     - 2,493, 1,933
   * - ``chol0``
     - 629
     - 444
     - 468
   * - ``chol1``, ``chol2``
     - 1,165, --
     - 966, 966
     - 1,003, 1,003
   * - ``solve0`` to ``solve2``
     - 745, 745, --
     - 641 each
     - 700 each
   * - ``inverse``, ``copy_h``
     - 453, 173
     - 356, 138
     - 413, 173
   * - ``feedback``, ``taps``, ``whiten``
     - 557, 2,573, 653
     - 556, 2,572, 652
     - 557, 2,573, 653
   * - ``copy_ht``
     - 201
     - 76
     - 77
   * - ``lead1``, ``filter1``, ``output1``
     - 142, 7,006, 1,066
     - 141, 7,005, 893
     - 142, 7,006, 894
   * - ``lead2``, ``filter2``, ``output2``
     - 270, 7,006, 894
     - 269, 7,005, 893
     - 270, 7,006, 894
   * - Program
     - 29,618
     - 29,279
     - 29,659
   * - ``bench_slot_cycles``
     - 29,734
     - 29,332 (estimate)
     - 29,782

In the testbench's workload run the program takes 29,659 cycles and the slot 29,782, 218 cycles under the goal. The
testbench fails a workload slot that takes any other number of cycles, so a change to the lane array's schedule must
restate this table. The engine still takes 380 cycles more than the model. Most of them are the issue cycles of the
scale passes (39 to 63 an operation, which the model does not count) and the bank waits of ``solve``, whose writes of
``F`` meet its own reads of ``F`` in ``gen0`` and ``gen1``. Further savings that release 1.3 does not take are the wait
for the writes of the operation before where the next one does not read them (about 100 cycles over nine operations) and
the fifth token of each pair of rows in ``copy_h`` (32 cycles).

The changes add about 1,000 cells to a netlist of about 65,000. The builder gains a 12-bit squarer, a 29-bit
accumulator and the largest norm, and half-word write masks on ``gen0`` and ``gen1`` (two registers each). The lanes
gain a 24-bit hold register each, and the sequencer a count of outstanding results per group. The lanes lose the
largest-norm logic. The memory map gains no region, since the third step computes in place in the regions of step 1,
and ``a``, ``ht_temp`` and every other region keep their addresses. Only the banks' users change (section Memory
wrappers). The new conditions on the issue are the validity of ``INV[r]`` and the outstanding results of two groups,
each a registered flag or count, so the issue path gains a 4:1 selection of registered bits and no arithmetic.

Five lanes would not save issue cycles. The program's matrices have 16 columns, so five lanes would still need four
groups a row, and the cycle plan holds three steps at four lanes.

Feedback unit
-------------

For each field the feedback unit decides blocks 21 down to 0. For block ``n`` and code ``k``

    y = v_n[k] - round(sum_j B[k][j] d_{n+1}[j] / 2^BSHIFT)

where ``v_n`` is the whitened feedforward output, ``B`` the feedback matrix, and ``d_{n+1}[j]`` the decisions of the
block decided before (zero for block 21 and for masked codes). Decisions are integers per component, in {-1, +1} for
QPSK and {-3, -1, +1, +3} for 16QAM, with one symbol unit equal to ``VONE`` = 1024 in ``v`` and ``y``. The slicer maps a
component ``x`` to +1 when ``x >= 0`` (QPSK). For 16QAM it gives +3 for ``x >= 2048``, +1 for ``0 <= x < 2048``, -1 for
``-2048 <= x < 0`` and -3 for ``x < -2048``. The soft output is ``y / 8`` per component, rounded toward minus infinity and
saturated to 11 bits.

``v_n[k]`` of field ``f`` is value ``2*VBASE_f + 16n + k`` of the response bank for field 1 and of ``gen0`` for field
2. Row ``k`` of ``B`` is read eight taps a cycle: word ``BBASE + 2k + h`` of feedback bank ``fb_m`` holds
``B[k][8h + 2m]`` and ``B[k][8h + 2m + 1]``. Each block takes 33 cycles, two for each of the 16 codes and one between
blocks, whatever the code mask.

The loop from a decision register to the next decision that depends on it takes at most five cycles.

The feedback unit starts a slot when ``output1`` has ended and holds ``fb0`` to ``fb3``, the response buffer and
``gen0`` until it has pushed the slot's trailer. The lane array uses ``fb0`` to ``fb3`` from ``corr0`` up to
``output1``, and before the first of these operations it waits until the feedback unit has released them. ``output2``
writes its blocks from 21 down to 0 and marks each block with a pulse that leaves together with the write request of
the block's last word. The feedback unit reads block ``n`` of field 2 only after ``22 - n`` such marks. On the response
buffer and on ``gen0`` the lane array has priority in every cycle, and the feedback unit requests ``v`` words ahead of
its decisions and holds up to three of them. During ``output2`` the lane array writes ``gen0`` in 8 of about 40 cycles
a block and never reads it, so the decisions keep pace with the output job. When the symbol buffer has no room for a
word, the feedback unit admits no further symbol until it has.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - ``core_clk``
     - ``core_clk``
     - 8.70 ns (115 MHz), from the modem clock generator
     - 40 ns, the tester clock
   * - ``apb_clk``
     - ``apb_clk``
     - 25 ns (40 MHz), asynchronous to ``core_clk``
     - 40 ns, the same tester clock in phase with ``core_clk``

In mode ``func``, ``test_mode`` and ``scan_en`` are low. In mode ``shift`` both are high and the tester drives both clock
pins at 25 MHz, so the two trees are timed together. The design is full scan with eight balanced chains, ``scan_in[i]``
to ``scan_out[i]``, stitched by the flow after placement. Every clock gate is a ``jd_clock_gate`` around
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so every flip-flop shifts.

The subset has no lockup latch. A chain may pass from one clock tree to the other at most once, and never ends on a
synchronizer's first stage. Where a chain passes from a ``core_clk`` flip-flop to an ``apb_clk`` flip-flop, or back, it
goes through a retiming flip-flop clocked by the inverted launching clock (an approved flip-flop behind an approved
inverter). This gives half a tester cycle of margin in either direction when the two clock pins arrive with up to
several nanoseconds of skew on the tester, where the block's own hold repair assumes aligned clocks.

Each domain has an asynchronous active-low reset. It asserts at once and releases through the two-flop
``jd_reset_sync``, which ``test_mode`` bypasses. A reset of one domain leaves the other domain running, returns the
handshakes between them to idle, and keeps its own ports from accepting transfers until its synchronizer has released
it. The set-up transfer and the status transfer each cross with a request and an acknowledge, each through a two-flop
``jd_sync``, and the data of each waits in registers without reset that change only while the handshake is idle.

* A core reset aborts every slot that the core holds, with no trailer and no drop count: the slot being written, slots
  waiting for their sets, the slot being built, the slot in the lane array or the feedback unit, the trailers in the
  slot order and the words in the symbol buffer. It empties both sample buffers, discards estimate words up to the
  next header and drops the current and the pending set. A set whose request is still up when the core leaves reset
  is loaded then. Until a set is loaded, every slot whose header is judged is dropped with ``STATUS`` bit 2. Events
  not yet sent to the register file are lost, and a status transfer in flight is merged whole or not at all.
* An APB reset returns every register to its reset value and aborts a set-up transfer in flight. The transfer
  registers have no reset and change only when a ``COMMIT`` is accepted, and the core loads them only on the rising
  edge of its synchronized request. The core therefore keeps its previous sets or has already loaded the whole new
  one, never a cleared or mixed set. Detection goes on, and events raised during the reset reach the registers after
  it.

The interface document gives the effect on each register and the first cycles at each port after a release.

A reset must stay low for at least the minimum length below, so that the synchronizers in the other domain see the
handshakes return to idle. Each condition counts cycles of one clock, and the two conditions do not add. The reset
must last the longer of the two, which in mode ``func`` is the length given. When both resets are applied together,
each meets its own length, and they may be released in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Mode ``func``
   * - ``core_rst_n``
     - 12 cycles of ``core_clk`` and 4 cycles of ``apb_clk``
     - 104.4 ns
   * - ``apb_rst_n``
     - 9 cycles of ``core_clk`` and 3 cycles of ``apb_clk``
     - 78.3 ns

The core reset is the longer one because the APB side's status synchronizer and acknowledge take four ``apb_clk``
cycles to drain. A shorter core reset lets the core take a stale acknowledge for its first status transfer after the
reset, and the events of that transfer are lost. The APB reset lasts long enough for the core side of both handshakes
to return to idle before the register file runs again.

Floorplan
---------

The block is one rectangle, wider east to west by about 1.6 to 1. The core area follows from 52% utilization, counted as
standard-cell plus macro area over core area on the synthesized netlist. The four 512x64 macros (784.48 by 191.34 um)
and six 256x64 macros (784.48 by 118.78 um) cover 1.159 mm2. The plan expected about 0.73 mm2 of cells, which gave a
core of about 3.63 mm2, near 2,410 by 1,506 um. The synthesized netlist at RTL freeze has 1.04 mm2 of cells
once the synthesis buffers are removed, so 52% gives a core of 2,599.68 by 1,629.18 um (4.24 mm2, aspect 1.60) inside
a die of 2,619.68 by 1,649.18 um (4,320,324 um2). RTL freeze was declared at the first full pass, and the flow keeps
this outline from then on.

The macros stand in two columns, each 784 um wide and flush with its core edge. The west column holds the input
memories and the generator banks, from north to south ``u_smp0`` (R0), ``u_smp1`` (MX), ``u_rsp`` (MX), ``u_gen0`` (R0)
and ``u_gen1`` (MX). The east column holds the factor memories, ``u_fb0`` (R0), ``u_fb1`` (MX), ``u_fb2`` (R0),
``u_fb3`` (MX) and ``u_fft`` (MX). Macros whose pin edges face each other share a channel of 190 um (W1 and E1). A
macro whose pin edge faces a back edge keeps 220 um (W2 and E3), and back edges are 20 um apart. E2 is 340 um, and W3
takes all the height that the west column leaves, 381 um, so ``u_gen1`` stands on the core's bottom edge. Every bus
leaves along its channel into the centre band, since no signal may cross a macro below Metal5. The flow closes Metal1
to Metal4 over each macro and its halo to signal routing, except a 1 um strip along the pin edge, because the SRAM
abstracts leave gaps between their Metal2 and Metal4 shapes that the routers otherwise used (run F4: 606 shorts to the
Metal4 supply pins). The plan had 150 um for each channel. With the macros closed, logic in the rows below ``u_gen1``
pulled routes across the generator banks, and W3 and the mouth of E2 overflowed (trial G11), so the spare height went
to W3 and E2 (trials G12 to G15, run record "Global route with the macros closed"). The centre band holds the lanes,
the operand network, the rsqrt unit, the scheduler and the APB register file. The response builder sits in the channel
beside the ``est_*`` pins, and the feedback unit at the centre band's east side beside the upper east channels.

The east channels and W3 hold only the wrapper registers, in 40 um strips along the pin edges, and soft placement
blockages keep other logic out of the rest of each channel. W2 has no such blockage, since it holds the response
builder, which moved into W1 and overflowed it when W2 was kept clear (trial G13). In the first trial placement the feedback and symbol logic spread
into the channels on both sides of ``u_fb3`` and tied them together across the macro, where only Metal5 is free, and
global routing overflowed over the east column. For the same reason the ``sym_*`` pins sit on the east edge south of
the east column, and the symbol buffer in the open rows beside them, rather than at the far end of a channel.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``smp_*``, ``est_*``
     - West, at the sample writer's and builder's channels
   * - ``sym_*``
     - East, south of the east column
   * - ``apb_*``
     - North, over the centre band
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``
     - South

Signals use Metal1 to Metal5. The grid has Metal1 rails along the rows, Metal5 straps east to west over the cells and
across the SRAMs' Metal4 supply pins, TopMetal1 straps north to south, and TopMetal2 straps east to west, which are the
block's supply pins. ``VDDARRAY!`` joins ``VDD``. The static IR drop stays within 2% per rail at the workload's power.

Clock structure
~~~~~~~~~~~~~~~

The macro clock pins hang on an early branch of the ``core_clk`` tree, ahead of the wrapper clock gates, about 1.1 ns
before the registers at the slow corner. Read data then has the margin of that offset, and the input hold of
``A_ADDR`` and ``A_DIN`` (0.85 to 1.06 ns at slow) is met without delay buffers, which the subset lacks. Every macro
input comes straight from a register and every ``A_DOUT`` goes straight into one, so the offset costs the write path
nothing it needs. Leaves of the tree drive at most eight sinks, the kit's fanout limit.

The flow builds the register trees first, with the macro clock pins taken off ``core_clk``, and then the early branch
of its own (the block's clock file in the flow). A root buffer beside the ``core_clk`` pin feeds one buffer path to
each macro: along the south band to a trunk 10 um inside the centre band next to the column, up the trunk to the
macro's channel, and along the channel to the pin, which lies mid-way along the pin edge. Buffers stand every 450 um,
and each path is padded near the root to the same number of stages as the longest, so the macros differ only by wire.
The register trees are about 2.7 ns deep at the slow corner, since the tree builder delays the ungated registers to
match the gated ones, and seven stages give the macros a lead of about 0.9 ns over them.

In mode shift one tester clock drives both clock pins, so every path between the two domains is timed there across
both trees. The ``apb_clk`` tree is therefore delayed at its root by a chain of ``sg13g2_buf_2`` until its registers
sit 0.2 ns ahead of the mean ``core_clk`` register at the slow corner on the estimate after the tree (13 stages in run
F5). In mode func the two clocks are asynchronous and the delay costs nothing, since the APB port budgets count from
the mean arrival of ``apb_clk``. Mode func declares the hold of the crossings false, so the clock-tree and ECO stages of
the flow, which time func, give them a zero minimum delay between the two clocks instead. This is the same-edge hold
check of mode shift, and hold repair covers it (from commit 60d6edd).

From commit 2aa24a4 on, the branch gives each macro a path of its own of ``sg13g2_buf_16`` at most 800 um apart,
a buffer at the pin feeds the register trees, ``sg13g2_buf_4`` stages ahead of the register trees hold the SRAM
inputs, and every clock net with more than eight loads is split. A register clock pin more than 500 um from its clock driver gets
a buffer half way, since the tree builder can leave a register on an upper level of the tree (from commit f9da876). The flow then estimates clock wires at 1.2 ohm and
0.19 fF per um at slow (0.15 fF at fast), as run F4's extraction read them. The paragraphs above describe the branch of
run F5, which had a lead of 0.479 ns at slow on extracted wires (run record "Full pass F5"). With the new branch run F6
had a lead of 1.797 ns at slow and 0.780 ns at fast on the sign-off extraction, run F7 1.779 ns and 0.767 ns, and
run F8 1.643 ns and 0.706 ns, above the planned 1.1 ns at slow, with no clock net over the fanout limit (run records
"Full pass F6", "Full pass F7 (release 1.0)" and "Full pass F8 (release 1.1)").

The register trees are built without the tree builder's obstruction awareness, which is on by default. With it,
every branch point stayed in the centre band and the leaves in the channels hung on wires up to 1.9 mm long, with
1.2 ns of wire delay at the fast corner (run record "Clock-tree trials").

Scan chains are stitched after global placement. The flip-flops are ordered by clock net and then in bands of four
rows across the die, so that neighbours in a chain share a leaf of the tree and need few hold buffers, and the order
is cut into eight chains whose lengths differ by at most one. Chain 0 holds the ``apb_clk`` flip-flops and then
``core_clk`` ones. At that crossing the retiming flip-flop ``scan_retime_flop`` (``sg13g2_dfrbp_1`` behind
``sg13g2_inv_2`` on ``apb_clk``, its reset tied inactive) holds the bit for half a tester cycle. The flow writes the
chains, in order from ``scan_in`` to ``scan_out``, to ``reports/scan_chains.txt`` in its build folder.

Nets whose loads lie in several channels of one column get one buffer at each channel's mouth, which feeds that
channel's loads. Every macro of a column has the same pin order, so the placer puts a broadcast bit's loads under one
another in several channels, and without the branch buffers the net would cross the macros between them, where no
vertical layer is free.

The global placer also spills logic out of a full channel into the next channel of its column, on the far side of a
macro from its loads, since its wire model does not see the macros. In run F8, 19 of the 64 write-data selects of the
response bank (``u_lane_array`` bank 2) sat in W1 under ``u_gen0``, while the registers that they feed stand in W2
above ``u_rsp``, so each select's output ran out to the centre band and back, about 1.2 mm through channel buffers.
This was the worst path at placement (-1.415 ns) and at sign-off (+0.187 ns at slow, 1.93 ns in one
``sg13g2_o21ai_1`` driving 161 fF). After global placement, a cell whose loads all lie in one other channel of its
column is therefore moved to their centre, together with the cells of its own channel that feed only it. The group
moves only when each of its other inputs comes from the centre band, from the loads' channel or from a buffer of a
broadcast net in any channel, whose net is then branched at the channel mouth. On run F8's netlist this moved 480
cells in 213 groups and left 5 of the response bank's selects in W1 (trial PL6, run record "Placement and clock-tree
trials for release 1.2"). Run R1 accepted such a buffer only in the group's own channel. Its worst path at sign-off
was then again a select of the response bank, ``lane_wdata[143]``, held in W1 by an input from a buffer that the
placer's timing repair had put in W1 too; with buffers accepted in any channel it moves to W2, and the worst path
from the selects improves from -1.099 to -0.137 ns at slow at placement (trial PL8, on R1's floorplan).

Registers on port paths are held near the mean clock arrival, since the port budgets count from it and sign-off allows
a register on a port path 0.5 ns from it. After the tree is built, registers on port paths more than 0.3 ns later
than the mean at slow, on the estimate after the tree, move to new ``sg13g2_buf_16``, at most eight to a buffer, fed
from the level of their tree that arrives nearest the mean less 0.25 ns. One more than 0.3 ns early gets
``sg13g2_buf_4`` stages in front of its clock pin. The change is kept only where the spread narrows, since a new branch
loads its level and slows the registers below it as well. In run F9 ``u_response_builder.ring[628]``, at the end of
the gated tree that spans W2, arrived 0.767 ns after the mean at slow on the sign-off extraction. On run F8's clock
tree the step moved 19 symbol-port registers to two buffers and narrowed the estimated spread from 0.498 to 0.396 ns.
The placement estimate cannot see that register, though. It reads ``ring[628]`` 0.117 ns after the mean, because the
routes of the ``ring_clk`` tree detour around the macros, while the global routes read it 0.664 ns late. The
global-route stage therefore runs the same step again after its first global route, on the routes' parasitics, and
routes again after a change (run record "Port-register step on routed clock wires").

Sizes and margins
-----------------

The budgets below use the scan flip-flop ``sg13g2_sdfrbpq_1``. The kit's slow Liberty (1.08 V, 125 C) gives it a
clock-to-output delay of about 0.42 ns (0.1 ns clock slew, 20 fF load) and a setup time of about 0.37 ns (0.2 ns data
slew), and both change by about 0.05 ns over the slews and loads that placement gives.

A pipeline stage has about 7.15 ns of slow-corner logic. The period of 8.70 ns loses the setup uncertainty of 0.26 ns,
the setup time, and a tenth of the tree delay after the launch and capture branches split, which the 5% derate leaves as
skew. The rest is derated by 5% and also carries the launching flip-flop's clock-to-output delay, so the logic may take
(8.70 - 0.26 - 0.37 - 0.1 x tree) / 1.05 - 0.42, which is 7.17 ns for 1 ns of tree after the split.

The port delays count from the mean clock arrival at the block's registers, so the clock insertion delay cancels and
only a port register's offset from that mean counts against its path. ``sym_ready`` arrives 5.65 ns after the clock,
which leaves 8.70 - 5.65 - 0.26 - 0.37 = 2.42 ns, or 2.30 ns of delay before the 5% derate, for the pin wire, a short buffer tree
and the 2:1 mux in front of the 34 output registers. A registered copy of ``sym_ready`` feeds everything else. The
symbol outputs leave 8.70 - 5.65 - 0.26 = 2.79 ns, of which 2.24 ns remain for the wire to the east pins after the
derate and the clock-to-output delay, so the output registers stand next to the pins. ``est_ready`` is registered and
has 8.70 - 3.9 - 0.26 = 4.54 ns. The APB inputs and outputs have 12.5 ns each, so a path from an input to an output
would need 25.75 ns with the uncertainty, more than the 25 ns period. No APB output therefore depends on an APB input
in the same cycle, and every access takes the one wait state given in the interface document.

A full-load slot takes the job program's cycles (section Cycle budget) plus the feedback unit's last block of field 2
(about 50 cycles after ``output2`` ends) and the scheduler's start-up. The goal is 30,000 cycles at four lanes, counted
from the slot's last input word to its last soft symbol, as the testbench's workload run measures it. The design
review keeps the measured figure (row S4). A slot holds the response buffer from its header to its trailer, that is
for its build (interface document, section Estimate port) and its detection and decisions. This is far less than a
slot of 675 us, or 77,600 cycles, so contiguous slots never back up.

Data transitions
~~~~~~~~~~~~~~~~

Data nets are held to a transition of 1.0 ns at slow by ``set_max_transition`` in both modes' constraints, against the
Liberty limit of 2.507 ns. The cells' delay and setup tables step at 0.641, 1.263 and 2.507 ns of input transition, so
below 1.0 ns every delay and setup time is read within the two finer steps, with room for the 5% derate and for the
difference between the Liberty revisions. In run F8 the ``sg13g2_o21ai_1`` that drove 161 fF with a transition of 2.41 ns at
slow took 1.94 ns of the 8.70 ns period. Clock
nets stay far below the limit (150 ps at typical). The flow repairs to it with the other electrical limits, and its ECO
stage runs another round while any slew, capacitance or fanout miss remains. On run F8's database 2,285 pins exceeded
1.0 ns at slow.

Liberty revisions
~~~~~~~~~~~~~~~~~

The kit installed on this machine ships revision 0.1.4 of the standard-cell Liberty, and the flow platform, which the
sign-off command reads, revision 0.1.3. Eleven cells differ in their tables. Every timing stage of the flow reads each
corner on both revisions (``slow`` and ``fast`` on 0.1.4, ``slow_r013`` and ``fast_r013`` on 0.1.3) and repairs to the
worse, and ``make own-timing-revisions`` times the routed block on both from the sign-off command's parasitics, in
both modes at slow, typical and fast. On run F8's database and sign-off parasitics, 0.1.4 read -0.107 ns of setup at
slow in func where 0.1.3 read +0.187 ns.

Size
~~~~

``LANES`` is 4, the smallest value that meets the throughput target (three lanes cannot). The first full synthesis of
the complete RTL with four lanes gave about 65,000 logic cells against the planned 32,000, so the planned size is
restated here as about 65,000 to 70,000 cells, and five lanes would move further from the plan. The difference comes
from the flip-flops of the pipelined lanes and operand network, the feedback unit at about 16,000 cells against its
budget of 6,000, and the lane array's sequencer and operand selects. Release 1.3 adds about 3,000 cells to release
1.2's 65,355: the response builder's pair copy and squared norm (about 1,300) and the lane array's held pivot
accumulators, ``INV`` waits and group counts (about 1,400). The table gives the netlist of commit 48b1ae5 as run R6
synthesized it. Release 1.3 (commit 9c6bf16, run R7) synthesizes to 68,241 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
   * - ``u_lane_array`` (four ``jd_lane``, rsqrt, sequencer, operand network)
     - 38,593
   * - ``u_feedback``
     - 15,859
   * - ``u_response_builder``
     - 5,551
   * - ``u_scheduler``
     - 1,973
   * - ``u_symbol_out``
     - 1,884
   * - ``u_apb_regs``
     - 1,691
   * - ``u_sample_writer``
     - 659
   * - Ten SRAM wrappers
     - 149 to 151 each

Synthesis maps without ABC's buffering (from commit d2057bb), so the netlist holds no buffer, and the flow adds the
buffering, the clock trees and the tie cells later. The table below gives every stage's database by kind. You can print
it for any database or synthesized netlist with ``make cells-by-kind CELLS_DB=PATH``. The script sorts each instance by
its master and by the name that the adding step gives it, and it fails on a master or a name that it does not know. The
cell count is the flow's own figure, which leaves out the ten SRAM macros and the fill cells (126,054 in R6's final
database).

.. list-table:: Cells by kind at each stage, run R6 (release 1.3 netlist)
   :header-rows: 1

   * - Kind
     - Synthesis
     - Floorplan
     - Place
     - Clock tree
     - Global route
     - Route
     - ECO
     - Final
   * - Logic from synthesis
     - 58,840
     - 58,840
     - 58,840
     - 58,840
     - 58,840
     - 58,840
     - 58,840
     - 58,840
   * - Flip-flops, scan
     - 0
     - 9,461
     - 9,461
     - 9,461
     - 9,461
     - 9,461
     - 9,461
     - 9,461
   * - Flip-flops, plain
     - 9,461
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - Clock gates
     - 74
     - 74
     - 74
     - 74
     - 74
     - 74
     - 74
     - 74
   * - Tie cells
     - 2
     - 10,788
     - 10,781
     - 10,781
     - 10,781
     - 10,781
     - 10,781
     - 10,781
   * - Port buffers
     - 0
     - 0
     - 229
     - 229
     - 229
     - 229
     - 229
     - 229
   * - Buffers from timing-driven placement
     - 0
     - 0
     - 8,446
     - 8,440
     - 8,440
     - 8,440
     - 8,440
     - 8,440
   * - Buffers from electrical repair
     - 0
     - 0
     - 1,076
     - 1,249
     - 1,286
     - 1,286
     - 1,290
     - 1,290
   * - Buffers from setup repair
     - 0
     - 0
     - 0
     - 0
     - 12
     - 12
     - 12
     - 12
   * - Channel mouth buffers
     - 0
     - 0
     - 567
     - 605
     - 605
     - 605
     - 605
     - 605
   * - Scan port buffers and retiming inverter
     - 0
     - 0
     - 17
     - 17
     - 17
     - 17
     - 17
     - 17
   * - Clock tree buffers
     - 0
     - 0
     - 0
     - 2,233
     - 2,233
     - 2,233
     - 2,233
     - 2,233
   * - Clock tree dummy loads
     - 0
     - 0
     - 0
     - 844
     - 844
     - 844
     - 844
     - 844
   * - Clock buffers of the flow's own steps
     - 0
     - 0
     - 0
     - 67
     - 67
     - 67
     - 67
     - 67
   * - Hold buffers
     - 0
     - 0
     - 0
     - 463
     - 463
     - 463
     - 1,317
     - 1,317
   * - Antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 408
     - 432
     - 458
     - 458
   * - ECO stage cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 89
     - 89
   * - Cell count
     - 68,377
     - 79,163
     - 89,492
     - 93,304
     - 93,761
     - 93,785
     - 94,758
     - 94,758

No stage adds a latch, a decap or a tap cell. Resizing changes masters but not kinds, so the logic row stays constant.

The floorplan stage adds 10,786 cells, all of them tie cells. ``repair_tie_fanout`` gives every tied pin a tie cell of
its own and removes the two shared tie cells of synthesis. Most of them (7,926 in R6's routed database) hold the reset
of a flip-flop that has none in the RTL, since every flip-flop of the kit has a ``RESET_B`` pin. The others hold the
SRAMs' BIST pins (1,414), ``A_BM`` and ``A_DLY`` (522), and logic inputs. The scan swap that follows changes the
masters of 9,461 flip-flops and adds no cell.

The placement stage adds about 10,300 cells that synthesis leaves out. The repair inside timing-driven global placement
inserts 8,446 buffers, mainly for fanout, since about 1,500 nets of the netlist drive more than the fanout limit of
eight. The clock-tree stage adds 3,144 clock cells, 844 of them dummy loads that the tree builder uses to balance its
branches, and 463 hold buffers. The ECO stage adds 854 more hold buffers, because the extracted wires read hold short
at the fast corner, and 89 cells of its own. In release run R5 (release 1.2) the same stages added 10,542, 10,209,
3,631, 468, 43 and 982 cells.

Approved cells
--------------

The block uses only the yield-approved subset of the kit's standard cells. ``scripts/approved_cells.tcl`` derives the
list from the installed kit's Liberty files at slow, typical and fast, and writes ``approved_cells.txt`` and
``dont_use.txt`` into the build folder. The approved list follows the qualification's five rules and nothing else, and
it ships with the block. The don't-use list holds every cell outside it and the approved cells that the block itself
leaves unused, which ``flow/suleja_jd/dont_use.txt`` names with a reason each. Every stage of the flow keeps its tools
off the don't-use list. The script only removes cells, so the kit's DRC and LVS decks apply unchanged. It judges each cell by the function,
storage and drive in its Liberty rather than by its name, and it fails when the three corners differ in their cells
or functions.

.. list-table::
   :header-rows: 1

   * - Rule
     - How a cell is found
     - Removed
   * - AOI and OAI gates with four or more inputs
     - One output, negative unate in every input, more than one product term
     - ``sg13g2_a221oi_1``, ``sg13g2_a22oi_1``
   * - 4:1 muxes
     - Six inputs, two of which select each of the other four in turn
     - ``sg13g2_mux4_1``
   * - Delay cells
     - A buffer with more than twice the intrinsic delay of the fastest buffer
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
   * - Latches other than the clock gate
     - Every latch that Liberty does not mark as an integrated clock gate
     - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``, ``sg13g2_dllrq_1``
   * - Smallest drive of each NAND, NOR, AND and OR that has a larger one
     - In each family of one function, the cell with the highest output resistance, where the next drive has less
       than 0.9 of it
     - ``sg13g2_and2_1``, ``sg13g2_and3_1``, ``sg13g2_and4_1``, ``sg13g2_nand2_1``, ``sg13g2_nand2b_1``,
       ``sg13g2_nor2_1``, ``sg13g2_nor2b_1``, ``sg13g2_nor3_1``, ``sg13g2_nor4_1``, ``sg13g2_or2_1``,
       ``sg13g2_or3_1``, ``sg13g2_or4_1``

The rules remove 2, 1, 3, 5 and 12 cells in that order, 23 of the kit's 84, so the approved list holds 61 cells. Both
clock gates stay on it, and so do ``sg13g2_nand3_1``, ``sg13g2_nand3b_1`` and ``sg13g2_nand4_1``, which the kit
offers in one drive only. The block uses ``sg13g2_slgcp_1``, whose test enable ``jd_clock_gate`` ties to ``scan_en``,
and leaves ``sg13g2_lgcp_1`` unused, since it has no test enable and would stop its clock in scan shift. The
don't-use list therefore holds 24 cells. These counts come from a run of the script on the installed kit
(``tclsh scripts/approved_cells.tcl DIR flow/suleja_jd/dont_use.txt``, which printed ``84 kit cells, 23 removed, 61
approved, 1 of them left unused by the block``). Releases up to 1.1 also took ``sg13g2_lgcp_1`` off the approved list
itself, which the qualification does not do.

The routed netlist holds no instance outside the list. In run F8, the release run, ``make own-cells`` passed on
``final.v`` and on ``final.odb``. The checks count every instance except the SRAM macros, clock-tree and hold buffers,
tie cells, antenna diodes, the ECO stage's cells and fill included.

