Detection
---------

This section defines what the lane array computes, in which number formats, in which order and in which memory. The
reference model in ``model/`` implements it bit for bit, and its listing of the job program
(``python3 model/jd_program.py``) is the table that the RTL transcribes. ``python3 model/make_job_table.py`` generates
the RTL's job table from the model's program, and with ``--check`` it fails when the table is out of date.

Algorithm
~~~~~~~~~

For one data field the chips of both antennas are ``e = A d + n``, where ``d`` holds the field's 22 blocks of 16
symbols. Symbol block ``n`` occupies chips ``16n`` to ``16n+30``. With the combined response ``b_k^a[c]`` of code
``k`` and antenna ``a`` (``c = 0..30``), the system matrix ``T = A^H A`` is block tridiagonal Toeplitz with the
diagonal block ``R0`` and the upper block ``R1``:

    R0[i][j] = sum_a sum_{c=0..30} conj(b_i^a[c]) b_j^a[c] + NOISE [i = j]

    R1[i][j] = sum_a sum_{c=0..14} conj(b_i^a[c+16]) b_j^a[c]

The block Cholesky factor of ``T`` is block upper bidiagonal, with upper triangular diagonal blocks ``G_n`` and upper
blocks ``F_n``, where ``G_0^H G_0 = R0``, ``G_n^H F_n = R1`` and ``G_n^H G_n = R0 - F_{n-1}^H F_{n-1}``. This is the
block Schur recursion in square-root form. Each step forms ``D = R0 - F^H F``, factors ``D = G^H G`` row by row with
the pivots ``p_r`` and ``INV[r] = 1/sqrt(p_r)``, and solves ``G^H F = R1`` by forward substitution. The lane array runs
``S`` steps and uses the last ``G`` and ``F`` for every block. With ``H = G^-1``, ``Q = A H`` (62 rows by 16 codes),
``P = F H`` and ``B = H F``, each field is processed as follows.

* Lead-in: ``z_{-1} = sum_t conj(Q[t][k]) e_{-1}[t]`` over chips 16 to 30 of a virtual block before block 0, which are
  chips 0 to 14 of the field. All earlier chips count as zero.
* Whitening, ``n = 0..21``: ``z_n = sum_t conj(Q[t][k]) e_n[t] - sum_j conj(P[j][k]) z_{n-1}[j]``.
* Output: ``v_n[k] = sum_{j >= k} H[k][j] z_n[j]``.
* Decisions, ``n = 21..0`` in the feedback unit: ``d_n = slice(v_n - B d_{n+1})`` with ``d_22 = 0``.

With exact factors and no noise this gives ``d_n`` exactly, since ``z_n = G d_n + F d_{n+1}``.

The lead-in block is needed because the steady factor is the factor of a field with an infinitely long past, in which
every earlier block is an unknown. Starting the recursion at ``z_{-1} = 0`` instead feeds block 0 with a factor that
does not belong to it. The error ``H^H F^H F d_0`` then grows as the factor converges, so more Schur steps make the
decisions worse. With the lead-in the whitening is exact for that extended field, and block 0 only pays for not
knowing that the virtual block is empty. The quality tables below show both forms.

The midamble's contribution to chips 352 to 366 (field 1, block 21) and 496 to 510 (field 2, block 0 and the lead-in)
is subtracted through ``Q``, with the values from the estimate set. Masked codes get zero responses from the builder,
so their rows and columns of ``R0`` and ``R1`` vanish, and correlation writes ``ONE`` on their diagonal. A pivot below
``FLOOR`` is replaced by ``FLOOR``, both in ``INV`` and on the diagonal of ``G``, and flags its code in ``PIVOT_CODES``.
The floor then acts as a regularization of that code (section Number formats).

Step count and quality
~~~~~~~~~~~~~~~~~~~~~~

The named channel set has six channels, the same for every code. ``single`` is one tap. ``twopath`` has taps 0 and 15
equal on both antennas, the channel of review finding R1, and ``twopath_div`` has the second tap inverted on antenna 1.
``exp`` has Rayleigh taps with an exponential profile (decay 3 taps), ``uniform`` 16 equal-power Rayleigh taps, and
``vehicular`` five taps at 0, 2, 5, 9 and 13 chips. Convergence is reached when no ``INV[r]`` changes by more than
``2^-12`` of itself from one step to the next, with the largest diagonal at ``2^13.5``.

.. list-table:: Steps to convergence, 16 codes
   :header-rows: 1

   * - Channel
     - NOISE 1
     - NOISE 16
     - NOISE 64
     - NOISE 256
   * - single, twopath_div
     - 1
     - 1
     - 1
     - 1
   * - vehicular
     - 2
     - 2
     - 2
     - 2
   * - exp
     - 4
     - 4
     - 4
     - 4
   * - uniform
     - 8
     - 8
     - 8
     - 7
   * - twopath
     - over 30
     - over 30
     - 20
     - 13
   * - twopath, code 0 alone (all-ones code)
     - 7
     - 7
     - 7
     - 7

The last row is the example of review finding R4, which converges by 0.36 a step and needs 7 steps. The cycle budget
allows three steps (``STEP_CAP = 3``), so the converged factor is not reached on dispersive channels. The tables below
give the cost of that, for noise-free 16-code slots with 8 QPSK and 8 16QAM codes. The floating-point detector works on
the same 8-bit samples, so about 42 dB is the quantization limit of the samples.

.. list-table:: Floating point: decision errors (components of 704 symbols) and soft SNR
   :header-rows: 1

   * - Channel
     - Exact finite Cholesky
     - S = 1
     - S = 2
     - S = 3
     - S = 7
     - S = 2, no lead-in
     - S = 7, no lead-in
   * - single
     - 0, 42.3 dB
     - 0, 42.3 dB
     - 0, 42.3 dB
     - 0, 42.3 dB
     - 0, 42.3 dB
     - 0, 42.3 dB
     - 0, 42.3 dB
   * - twopath
     - 0, 36.0 dB
     - 297, 6.7 dB
     - 26, 13.9 dB
     - 0, 20.0 dB
     - 0, 28.9 dB
     - 16, 13.4 dB
     - 174, 3.7 dB
   * - exp
     - 0, 38.4 dB
     - 10, 14.4 dB
     - 0, 33.8 dB
     - 0, 38.3 dB
     - 0, 38.4 dB
     - 2, 21.5 dB
     - 3, 21.2 dB
   * - uniform
     - 0, 39.5 dB
     - 20, 13.6 dB
     - 0, 23.6 dB
     - 0, 31.3 dB
     - 0, 39.3 dB
     - 1, 20.9 dB
     - 3, 19.6 dB
   * - vehicular
     - 0, 41.2 dB
     - 0, 32.2 dB
     - 0, 41.2 dB
     - 0, 41.2 dB
     - 0, 41.2 dB
     - 0, 40.0 dB
     - 0, 40.0 dB

.. list-table:: Fixed point (the model), NOISE 16: decision errors and soft SNR
   :header-rows: 1

   * - Channel
     - S = 1
     - S = 2
     - S = 3 (the program)
   * - single
     - 0, 39.0 dB
     - 0, 39.0 dB
     - 0, 39.0 dB
   * - twopath, 16 codes
     - 254, 6.7 dB
     - 10, 15.1 dB
     - 0, 19.9 dB
   * - twopath, code 0 alone
     - 4, 12.4 dB
     - 0, 23.7 dB
     - 0, 32.0 dB
   * - exp
     - 11, 14.3 dB
     - 0, 28.9 dB
     - 0, 30.3 dB
   * - uniform
     - 18, 13.6 dB
     - 0, 22.8 dB
     - 0, 29.1 dB
   * - vehicular
     - 0, 31.8 dB
     - 0, 36.5 dB
     - 0, 36.6 dB

Two steps decide the review's two-path example (code 0 alone) without error, but not 16 codes on the same channel
with no antenna diversity. Three steps decide that slot too, and case ``twopath`` checks it. In floating point, three steps still cost 16 dB of
soft SNR on ``twopath`` and 8 dB on ``uniform`` against the exact factor, which matters once noise is present.

One Schur step of the model was compared with a double-precision block Cholesky of the same ``R0`` and ``R1`` (two
blocks, ``uniform`` channel). The largest error of ``G_0`` is ``1.6e-3`` of the largest entry, of ``F_0`` ``1.8e-3``
and of ``G_1`` ``1.9e-3``.

Number formats
~~~~~~~~~~~~~~

Samples are 8-bit values at the sample port. The estimator delivers every channel tap and every midamble contribution
in units of 1/256 of a sample step per symbol unit, as 16-bit values, so a tap of 10 sample steps per symbol is 2560.
For full load, keep the received signal near 24 sample steps rms per component. The combined responses then stay well
inside 16 bits.

The response builder forms ``b = sum_q code_k[q] h[c-q]`` exactly and stores ``round(b / 16)``, saturated to 12 bits
and multiplied by 16, so the low four bits of every response are zero. Rounding adds 8 before the arithmetic shift.
Chip ``q`` of code ``k`` is ``code_k[q] = (-1)^popcount(k AND q)`` times ``j^n``, where ``n`` is ``SCRAMBLE`` bits
``2q+1:2q``. This is Walsh-Hadamard order, not the OVSF numbering of 3GPP TS 25.223.

Every lane result that a later operation multiplies is stored the same way (option ``r12``), because truncating
``x[15:4]`` would bias every operand by half a step. The reciprocal square root is exact to the following integer
steps, for ``p`` from 1 to 32767:

    e = (bitlength(p) - 1) >> 1

    q = p << (14 - 2e)

    y0 = TABLE[(q >> 9) - 32], with TABLE[i - 32] = round(4096 * sqrt(32 / (i + 0.5))) for i = 32..127

    s = (((y0 * y0) >> 10) * q) >> 16

    y1 = (y0 * (12288 - s)) >> 13

    m = min(2047, (y1 + 1) >> 1)

``INV = (m, e)`` stands for ``m * 2^-(11+e)``, within 1.0 of a step of ``m``. The error stays below 0.8 except at the
powers of four, where ``m`` is clamped at 2047 and the exact value is 2048. The table has 96 entries from 4064 down to
2052.

.. list-table:: Stored quantities (norm domain: ``R0`` as stored, largest diagonal in 2^13 to 2^14)
   :header-rows: 1

   * - Quantity
     - Stored value
     - Written by
   * - ``A``
     - builder output, 12 significant bits
     - response builder
   * - ``R0``, ``R1``, ``D``
     - ``(sum conj(a12) a12) >> NSH``, plus ``NOISE`` on the diagonal of ``R0``
     - ``corr0``, ``corr1``
   * - ``G``, ``F``
     - 128 times the factor of ``D``
     - ``chol``, ``solve``
   * - ``H``, ``HT``
     - ``2^19`` times ``G^-1``
     - ``inverse``, ``copy_h``, ``copy_ht``
   * - ``P``
     - ``2^15`` times ``F H``
     - ``whiten``
   * - ``B``
     - ``2^(10 + BSHIFT)`` times ``H F``
     - ``feedback``
   * - ``Q``
     - ``(sum a12 h12) >> (NSH - 1)``, 12 significant bits
     - ``taps``
   * - ``z``
     - ``(sum conj(q12) e12 - sum conj(p12) z12) >> 7``, 12 significant bits
     - ``lead``, ``filter``
   * - ``v``
     - ``(sum h12 z12) >> 6``, 1024 per symbol unit
     - ``output``

Here ``x12`` stands for ``x[15:4]``. The shifts follow from two conditions. The two segments of ``filter`` add in one
accumulator, which ties the shift of ``whiten`` to that of ``filter``, and ``v`` must come out at ``VONE`` per symbol
unit. ``NSH`` enters ``corr0``, ``corr1`` and ``taps`` only.

``H`` would saturate where an entry of ``G^-1`` exceeds ``1/16`` in the norm domain. The diagonal entry of a code is
``2^19 / sqrt(p)``, which stays within 12 significant bits (``2047 * 16``) only for ``p`` of 257 and above, about
16.5 dB below a largest diagonal of 2^13.5. ``FLOOR`` is therefore 257. A code whose pivot is below it is flagged and
gets ``sqrt(FLOOR)`` on its diagonal of ``G``, as if its pivot were ``FLOOR``. This shrinks the code's own output
instead of letting a clipped ``H`` leak the stronger codes into it. The review's example has code 1 20 dB below code
0 with a correlation of 0.3, ``NOISE`` 16 and no noise. Over three random channels, a fit of the model's ``v1`` to the
symbols gives 0.27 to 0.53 times ``d1`` and 0.48 to 0.73 times ``-d0`` with ``FLOOR`` 32, unflagged, and 17 to 36 of
code 1's 88 components decided wrong. With ``FLOOR`` 257 code 1 is flagged, ``v1`` holds 0.29 to 0.54 times ``d1`` and
at most 0.07 of ``d0``, and no decision is wrong. The soft values of a floored code are scaled down, but they no longer
carry the other codes.

``z`` is about ``G d`` and so grows with the square root of the largest diagonal, which ``NSH`` places anywhere in
2^13 to 2^14. In 90 random full-load slots at 24 sample steps rms (30 each with every code 16QAM, mixed and every code
QPSK, on two-user multipath and exponential channels, ``NOISE`` 16 and 2 steps of noise rms), the largest ``|z12|`` was
1,495 of 2,047, which is 2.7 dB of headroom, and no value of ``z`` saturated. The 3 dB range of the diagonal uses most
of that headroom, so a slot whose diagonal lies near 2^14 with 16QAM on its strongest codes can still clip ``z``.

.. list-table:: Constants
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``ONE``
     - 8192
     - Unit diagonal of a masked code in ``R0``, and the ``ident`` start value before the shift
   * - ``FLOOR``
     - 257
     - Smallest pivot, in units of ``R0``, and the smallest for which the diagonal of ``H`` fits in 12 bits
   * - ``NSH``
     - ``max(1, bitlength(max) - 14)``
     - ``max`` is the largest diagonal of ``A^H A`` in product units, which the response builder sums over chips 0 to
       30 of both antennas
   * - ``NOISE``
     - register, units of ``R0``
     - Noise variance over symbol power, scaled like ``R0``. A largest diagonal near 2^13.5 means that ``NOISE = 16``
       loads about 29 dB below the strongest code
   * - ``BSHIFT``
     - 4
     - ``B`` is stored at ``2^14`` per unit
   * - ``VONE``
     - 1024
     - ``v`` and ``y`` per symbol unit
   * - ``STEP_CAP``
     - 3
     - Largest number of Schur steps
   * - ``CONVERGED_LSB``
     - 2
     - Largest change of ``m`` that counts as converged
   * - ``VBASE_0``, ``VBASE_1``
     - 0, 0
     - First words of ``v``, for field 1 in the response bank and for field 2 in ``gen0``
   * - ``BBASE``
     - 0
     - First word of ``B`` in each feedback bank

Memory map
~~~~~~~~~~

Every operand of the program names one of these regions, and the model stops on any access outside its region, on a
read of a word that nothing has written in this slot, and on a read of a word that another region wrote last.

.. list-table:: Regions (words)
   :header-rows: 1

   * - Region
     - Bank
     - Words
     - Written by
     - Read by
   * - samples, midamble
     - SMP
     - 0-431, 432-463
     - sample writer
     - lead, filter
   * - resp
     - rsp
     - 0-511
     - response builder
     - corr0, corr1, taps
   * - a_x, a_y
     - gen0, gen1
     - 0-255
     - response builder
     - corr0, corr1
   * - r0_x, r0_y
     - fft, fb0
     - 0-63
     - corr0
     - chol
   * - r1_x, r1_y
     - fft, fb0
     - 64-127
     - corr1
     - solve
   * - g_x, g_y
     - fb1, fb2
     - 0-63
     - chol
     - chol
   * - g_row
     - fb3
     - 0-127
     - chol
     - chol, solve, inverse
   * - f_x, f_y
     - gen0, gen1
     - 64-127
     - solve
     - chol, solve, feedback
   * - f_row
     - fb0
     - 128-255
     - solve
     - chol, whiten
   * - ht_temp_x, ht_temp_y
     - fb1, fb2
     - 64-127
     - inverse
     - inverse, copy_ht, output1
   * - ht_row
     - fft
     - 256-383
     - inverse
     - copy_h, feedback
   * - h_x, h_y
     - fb1, fb2
     - 128-191
     - copy_h
     - taps, whiten
   * - b_0 to b_3
     - fb0 to fb3
     - 0-31
     - feedback
     - feedback unit
   * - q_x, q_y
     - fft, gen0
     - 0-255
     - taps
     - lead, filter
   * - p_x, p_y
     - fft, rsp
     - 384-447
     - whiten
     - filter
   * - ht_x, ht_y
     - fft, rsp
     - 448-511
     - copy_ht
     - output2
   * - z
     - gen1
     - 0-183
     - lead, filter
     - filter, output
   * - v_0
     - rsp
     - 0-175
     - output1
     - feedback unit
   * - v_1
     - gen0
     - 0-175
     - output2
     - feedback unit

Regions that share words are used at different times. The lane array touches ``fb0`` to ``fb3`` only up to the
``output1`` operation, so that the feedback unit can read ``B`` while the lanes filter field 2. ``v_1`` takes the words
of ``q_y`` once ``filter2`` has ended. In this way the feedback unit reads ``v`` of field 2 from a bank that
``output2`` only writes, while ``output2`` reads ``HT`` from the response bank in every term. ``output1`` reads ``HT``
from ``ht_temp`` instead, so that its writes of ``v`` to the response bank meet no read there. The feedback unit starts
a slot only after ``output1``, so the feedback banks are free for it.

Job program
~~~~~~~~~~~

The program runs these operations in order. ``chol`` and ``solve`` repeat for each Schur step, and ``chol`` of step 0
has no downdate segment. Terms are counted per row and group.

.. list-table::
   :header-rows: 1

   * - Operation
     - Rows, groups
     - Terms
     - Operands
     - Result
   * - ``corr0``
     - 16, upper
     - 62 (``tmod`` 31)
     - ``conj A[t][r]`` from resp, ``A`` pair
     - ``R0`` pair, ``noise``, ``unit``
   * - ``corr1``
     - 16, all
     - 15 + 15 (two antennas)
     - ``conj A[32a+16+c][r]``, ``A`` pair rows ``32a+c``
     - ``R1`` pair
   * - ``chol``
     - 16, upper
     - 16 + ``r``
     - init ``R0``; ``- conj F[k][r] F[k]``; ``- conj G[k][r] G[k]``
     - ``G`` pair and row-major, ``pivot``, ``scale``, ``lzero``, ``drain``
   * - ``solve``
     - 16, all
     - ``r``
     - init ``R1``; ``- conj G[k][r] F[k]``
     - ``F`` pair and row-major, ``scale``, ``drain``
   * - ``inverse``
     - 16, all
     - ``4g`` to ``r-1``
     - init ``ident``; ``- G[k][r] HT[k]``
     - ``HT`` pair (temporary) and row-major, ``scale``, ``drain``
   * - ``copy_h``
     - 16, all
     - copy, column order
     - ``HT`` row-major
     - ``H`` pair
   * - ``feedback``
     - 16, all
     - ``k = r..15``
     - ``H[r][k]`` from ``HT`` row-major, ``F`` pair
     - ``B`` in the feedback banks (``gsplit``)
   * - ``taps``
     - 2 x 32, all
     - ``m < 4g+4``
     - ``A[t][m]`` from resp, ``H`` pair
     - ``Q`` pair
   * - ``whiten``
     - 16, all
     - ``m < 4g+4``
     - ``F[r][m]`` row-major, ``H`` pair
     - ``P`` pair
   * - ``copy_ht``
     - 16, all
     - none
     - init ``HT`` pair (ht_temp), shift 0
     - ``HT`` pair (ht_x, ht_y)
   * - ``lead1``, ``lead2``
     - 1, all
     - 32, plus 32 in field 2
     - chips 0-15 of the field, ``conj Q`` rows ``32a+16+c``, midamble region 2 in field 2
     - ``z_{-1}``
   * - ``filter1``, ``filter2``
     - 22 blocks x 1, all
     - 62 + 16, plus 32 in one block
     - samples and ``conj Q``; ``- z_{n-1}`` and ``conj P``; midamble in block 21 (field 1) or 0 (field 2)
     - ``z_n``
   * - ``output1``, ``output2``
     - 22 blocks x 1, all, ``output2`` reversed
     - ``4g`` to 15
     - ``z_n``, ``HT`` pair (ht_temp in field 1, ht_x and ht_y in field 2)
     - ``v_n`` in the response bank (field 1) or ``gen0`` (field 2)

The engine rules (section Lane array engine) give every field of these operations, and the model's listing gives the
exact bases and strides.

Cycle budget
~~~~~~~~~~~~

The model counts one cycle per term and per ``mem`` start, and assumes these latencies. A write reaches its bank 8
cycles after the last term of its row and group, 11 with ``scale``. A ``pivot`` adds 6 to the write of its group, and
its scale pass takes one issue cycle once ``INV[r]`` is ready, while the next groups and rows go on. A group of the
pivot's row ends no earlier than ``INV[r]``. The last term of a ``drain`` segment waits for the earlier rows of its own
group (and in ``chol`` of group ``r/4``). Each operation starts once the writes of the one before have landed, and a
write that meets a read of the same bank takes the cycle. The feedback unit starts a block of field 2 about 5 cycles
after ``output2`` has written it and takes 33 cycles a block, and its last symbol leaves about 12 cycles after the end
of block 0. The scheduler adds about 16 cycles in all.

.. list-table:: Full-load slot (16 codes, three steps, every step run)
   :header-rows: 1

   * - Operations
     - Model
     - Engine (testbench run ``workload``)
   * - ``corr0``, ``corr1``
     - 2,492, 1,932
     - 2,493, 1,933
   * - ``chol0``, ``solve0``
     - 444, 641
     - 468, 700
   * - ``chol1``, ``solve1``, ``chol2``, ``solve2``
     - 966, 641, 966, 641
     - 1,003, 700, 1,003, 700
   * - ``inverse``, ``copy_h``, ``feedback``
     - 356, 138, 556
     - 413, 173, 557
   * - ``taps``, ``whiten``, ``copy_ht``
     - 2,572, 652, 76
     - 2,573, 653, 77
   * - ``lead1``, ``filter1``, ``output1``
     - 141, 7,005, 893
     - 142, 7,006, 894
   * - ``lead2``, ``filter2``, ``output2``
     - 269, 7,005, 893
     - 270, 7,006, 894
   * - Program
     - 29,279
     - 29,659
   * - ``bench_slot_cycles``
     - 29,332 (estimate)
     - 29,782

Every Schur step after the first costs 1,607 cycles in the model and 1,703 in the engine. The decisions of field 2
overlap ``output2``. A block of ``output2`` takes about 40 cycles against the feedback unit's 33, so only the decisions
of block 0 follow the program. ``output2`` writes ``v`` to ``gen0`` and ``output1`` to the response bank, neither of
which it reads, so their writes cost no issue cycles. The engine takes 380 cycles more than the model, mostly in the
issue cycles of the scale passes (39 to 63 an operation) and in ``solve``, whose writes of ``F`` meet its own reads
of ``F``.

Reference model and test vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/gen_cases.py`` regenerates ``tests/cases`` exactly from fixed seeds, and ``python3 model/study.py``
prints the convergence, quality and cycle figures of this section. Both use Python 3.11 with numpy only.

Each case folder holds ``setup.txt`` (APB writes as ``<offset> <data>`` in hex, ending with the ``COMMIT`` write),
``smp.txt`` (``<first> <slot> <data>`` per sample word), ``est.txt`` (``<first> <last> <data>`` per estimate word),
``sym.txt`` (``<last> <data>`` per output word, trailers included) and ``info.txt``. A line ``after k`` in
``setup.txt`` means that the writes below it are issued once the trailer of slot ``k`` (counted from 0 in file order)
has been received, and before the estimate header of slot ``k+1`` is sent.

The model writes a trailer's status bits as follows. Bit 0 is set for a detected slot, bit 3 when a pivot of the slot
reached the floor, and bit 5 in the slot whose estimate header made a pending set current.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Slots
     - What it checks
   * - ``workload``
     - 3
     - Full load, two users with random multipath, mixed QPSK and 16QAM, modest noise, back to back
   * - ``light``
     - 3
     - Code masks 0x0001, 0x00FF and 0x5555, one set-up each
   * - ``twopath``
     - 3
     - Review R1, noise-free 16QAM on taps 0 and 15; code 0 alone twice, then 16 codes (a known miss)
   * - ``midamble``
     - 2
     - Review R2, zero data with an exactly cancelled midamble, then 16QAM data with a strong midamble
   * - ``pivots``
     - 3
     - Review R5, a zero channel, a 30 dB near-far pair, and two codes that clip in the builder
   * - ``setups``
     - 3
     - Set-up selection, a second set committed after slot 0 with ``FIRST_SLOT`` two slots ahead
