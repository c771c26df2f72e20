Suleja-JD interface
===================

Suleja-JD takes one timeslot of chip samples and the slot's channel estimates on two streams at its west edge,
detects the slot, and returns soft symbols and a trailer word per slot on a stream at its east edge. You set it up and
read its status over APB at its north edge. This document gives what you see at those ports and registers, and the
outcome wherever two requests meet. Reset rules and minimum reset lengths are in the specification, section Clocks,
resets and modes.

Ports
-----

Every port is synchronous to ``core_clk`` except the APB group, which is synchronous to ``apb_clk``. Reset inputs are
asynchronous and active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset
   * - ``test_mode``
     - in
     - 1
     - Test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs (driven low in the RTL, stitched by the flow)
   * - ``smp_valid``
     - in
     - 1
     - Sample word valid
   * - ``smp_first``
     - in
     - 1
     - First chip of a slot, with ``smp_valid``
   * - ``smp_slot``
     - in
     - 8
     - Slot number, held for every word of the slot
   * - ``smp_data``
     - in
     - 32
     - One chip of both antennas
   * - ``est_valid``
     - in
     - 1
     - Estimate word valid
   * - ``est_ready``
     - out
     - 1
     - Estimate word accepted when both are high, registered
   * - ``est_first``
     - in
     - 1
     - Header word of an estimate set
   * - ``est_last``
     - in
     - 1
     - Last word of an estimate set
   * - ``est_data``
     - in
     - 64
     - Estimate word
   * - ``sym_valid``
     - out
     - 1
     - Symbol word valid, registered
   * - ``sym_ready``
     - in
     - 1
     - Symbol word accepted when both are high
   * - ``sym_last``
     - out
     - 1
     - Trailer word of a slot
   * - ``sym_data``
     - out
     - 32
     - Soft symbol or trailer
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 40 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, registered
   * - ``apb_pready``
     - out
     - 1
     - Transfer done, registered, one wait state on every access
   * - ``apb_pslverr``
     - out
     - 1
     - Transfer refused, registered, high with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, level, in ``apb_clk``

Sample stream
-------------

``smp_data`` carries one chip: bits 7:0 antenna 0 in-phase, 15:8 antenna 0 quadrature, 23:16 antenna 1 in-phase and
31:24 antenna 1 quadrature, each a signed 8-bit value. A slot is exactly 864 words, the first with ``smp_first``. Words
may come in consecutive cycles or with gaps, and the port has no ready. Keep ``smp_slot`` at the slot's number for every
word of the slot. The block reads it with ``smp_first``, and also with the first word of a run of words that has no
slot start (see below).

The block stores a slot in one of two sample buffers. It drops a slot, counts it in ``DROP_COUNT`` and sets ``STATUS``
bit 1 in the cases below. At a ``smp_first`` the first four apply in this order, and one ``smp_first`` can drop two
slots, each counted once.

1. A new ``smp_first`` arrives before the slot's 864th word. The cut slot is dropped and the new slot takes its buffer.
2. A ``smp_first`` finds fewer than two free places in the slot order (see Symbol port), and the slot at the head of the
   order is complete and its estimate set has not been accepted. That slot is dropped, whether the new slot then
   starts by rule 1 or is dropped by rule 3.
3. A ``smp_first`` that does not cut a slot short finds fewer than two free places. The new slot is dropped.
4. A ``smp_first`` that does not cut a slot short finds no free buffer. If a buffer holds a complete slot whose
   estimate set has not been accepted, the older such slot is dropped and the new slot takes its buffer. Otherwise
   the new slot is dropped.
5. Words arrive with no slot started, which happens only after a core reset. The run of such words up to the next
   ``smp_first`` counts as one dropped slot, whose trailer carries the ``smp_slot`` value of the run's first word.
6. A complete slot is still waiting for its estimate set when a later slot's header is accepted.

Words after the 864th, and the rest of a slot that was dropped while it filled, are ignored up to the next
``smp_first``. The estimate side can drop a slot too (see Estimate port).

After a core reset, number the ``core_clk`` rising edges from the first one at which ``core_rst_n`` is seen high. The
words sampled at edges 1 and 2 are ignored, and the word sampled at edge 3 is the first one taken.

Estimate port
-------------

An estimate set is 289 words. Word 0 is the header, with ``est_first`` high and the slot number in bits 7:0. The block
reads no other header bits. Words 1 to 256 are the channel estimates, in the order code ``k`` (0 to 15), antenna ``a``
(0, 1), tap pair ``p`` (0 to 7). Each word holds taps ``2p`` (bits 31:0) and ``2p+1`` (bits 63:32), each as a 16-bit
in-phase value in the low half and a 16-bit quadrature value in the high half. Words 257 to 288 are the midamble's
contribution to chips 352 to 367 and 496 to 511 of each antenna, in the order region (first, second), antenna, chip
pair, packed like the taps. The contributions to chips 367 and 511 are zero. Word 288 has ``est_last`` high. Codes
that the slot's code mask excludes still send their words, and the builder ignores them.

Handshake
~~~~~~~~~

``est_ready`` is registered and never depends on ``est_data`` in the same cycle. The builder takes every word,
header included, into an input register and judges it there, so a header's handshake completes before the block
decides whether to accept, hold or discard it. Edges below are the ``core_clk`` rising edges, with the header taken
at edge ``h``.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``est_ready`` after the edge
     - Builder
   * - ``h``
     - low
     - The header enters the input register.
   * - ``h+1``
     - low
     - The header is presented to the scheduler.
   * - ``d``, the edge that ends the first cycle in which the scheduler accepts or discards the header (``d >= h+2``)
     - high
     - The input register empties. Word 1 can be taken at ``d+1``.

The scheduler holds the header (``est_ready`` low) as long as the rules below say so, and decides at the first edge
at which they allow it. A sample port event in the same cycle (a slot start, a drop, a headless run or a slot that
completes) delays the decision by one cycle. If the header arrives while the builder still computes the previous set,
it waits in the input register with ``est_ready`` low until that set is done.

``est_ready`` falls for at least one cycle after every word taken, so the port takes at most one word every two
cycles. After the eighth word of each code and antenna, the builder takes one more word and then holds ``est_ready``
low while it computes that code's responses for the antenna: 128 cycles for an active code and 32 for a masked one. The
word after the ninth can be taken 132 cycles after the eighth (36 for a masked code), and no earlier than two cycles
after the ninth. The last code of antenna 1 is computed while the midamble words arrive, so there is no pause after
word 257. The midamble words go to the sample buffer at up to one word every two cycles, each waiting for a cycle in which the sample
writer does not write a sample word. A full-load set takes about 4,630 cycles from its header to the end of the build.
Words that the builder discards are taken at one word every two cycles.

After a core reset, with edges numbered as for the sample stream, ``est_ready`` is low up to edge 3 and the first word
can be taken at edge 4.

Accepting a header
~~~~~~~~~~~~~~~~~~

A slot has started once its ``smp_first`` was taken. The newest slot is the last slot whose ``smp_first`` was taken,
whether it started or was dropped at once. The scheduler judges a header in this order.

.. list-table::
   :header-rows: 1

   * - Header's slot
     - Outcome
   * - Started, still stored, no set yet, and the response buffer is free
     - Accepted if the core has a set for it (see Set-up sets). Otherwise the slot is dropped with ``STATUS`` bits 1 and
       2 and the set is discarded.
   * - Started, still stored, no set yet, and the response buffer is in use
     - Held until the buffer is free.
   * - 1 to 127 ahead of the newest slot modulo 256, or no ``smp_first`` has been taken since the core reset
     - Held until that slot starts, or until a later slot makes it stale.
   * - Any other number
     - Discarded with ``STATUS`` bit 4.

The response buffer is in use from the acceptance of a slot's header until that slot's trailer has entered the symbol
buffer, or, for a slot that is dropped, until its build has ended. A set whose slot is dropped before its build ends is
still built to its end at the usual pace and is then discarded. A header for the next slot is therefore held while the
previous slot is built, detected and decided, however long ``sym_ready`` stays low.

The block ignores ``est_last`` on a header. If two stored slots carry the header's number, either can take it. The
other is treated as a slot whose set has not come.

After an accepted header, a set that ends early (``est_last`` before word 288, or ``est_first`` on one of words 1 to
288) or runs long (no ``est_last`` on word 288) drops its slot with ``STATUS`` bits 1 and 4. A header that ends a set early is
kept and judged as the next header. The words after a set that runs long are discarded up to the next header. After a
core reset, words are discarded up to the next header.

Symbol port
-----------

Soft symbols leave in decision order: field 1 from block 21 down to block 0, then field 2 from block 21 down to 0, and
within a block the codes in ascending order, skipping codes that the slot's code mask excludes. A trailer word with
``sym_last`` ends every slot that has a place in the slot order, dropped slots included.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Symbol
     - 31:28
     - Code index
   * -
     - 27
     - Field (0 for field 1)
   * -
     - 26:22
     - Block (0 to 21)
   * -
     - 21:11
     - Soft in-phase value, signed, 128 per symbol unit
   * -
     - 10:0
     - Soft quadrature value, signed, 128 per symbol unit
   * - Trailer
     - 31:24
     - Slot number
   * -
     - 23:8
     - Code mask the slot was detected with (zero for a dropped slot)
   * -
     - 7:0
     - Slot status (see Status bits)

``sym_valid`` stays high with the same word until ``sym_ready`` is seen high at a rising edge, and the word is taken at
that edge. One word leaves at every edge at which ``sym_ready`` is high and words are waiting. The symbol buffer holds
16 words. When it is full, the feedback unit pauses its decisions until a word leaves, and no word is lost.

Slot order and trailers
~~~~~~~~~~~~~~~~~~~~~~~

The block keeps the slots seen at the sample port in an order of 8 places, from their ``smp_first`` (or the first word
of a headless run) until their trailer has entered the symbol buffer. Slots are detected in this order, and every trailer leaves in this
order, so the trailer of a dropped slot waits behind the symbols of the slots before it.

* A slot that starts needs two free places and takes one, unless it cuts the slot before it short. Without two free
  places it is dropped at its ``smp_first``.
* A slot dropped at its ``smp_first``, and a headless run, take a place if one is free.
* A slot cut short by a new ``smp_first`` keeps its place. When 7 places are taken, the new slot takes over the cut
  slot's place instead, and the cut slot gets no trailer.
* A slot dropped without a place gets no trailer, but is still counted in ``DROP_COUNT`` and sets ``STATUS`` bit 1.

Slots aborted by a core reset are neither counted nor trailered, and a core reset empties the order.

Registers
---------

The register file is in ``apb_clk``. Set-up registers are written freely. ``COMMIT`` copies them into transfer registers
and sends them to the core as one set. Reads never wait for the core.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x534A4401
     - Block identifier and version
   * - 0x004
     - ``CODE_MASK``
     - RW
     - 0
     - Bits 15:0, code ``k`` active when bit ``k`` is set
   * - 0x008
     - ``MOD_MASK``
     - RW
     - 0
     - Bits 15:0, code ``k`` is 16QAM when bit ``k`` is set, else QPSK
   * - 0x00C
     - ``NOISE``
     - RW
     - 0
     - Bits 15:0, unsigned noise loading added to the normalized diagonal, which saturates at 32767
   * - 0x010
     - ``SCRAMBLE``
     - RW
     - 0
     - Bits 31:0, scrambling code, two bits per chip, chip ``q`` in bits ``2q+1:2q``. Chip ``q`` of code ``k`` is
       ``(-1)^popcount(k AND q)`` times ``j^n``, where ``n`` is ``SCRAMBLE`` bits ``2q+1:2q``. Codes are numbered in
       Walsh-Hadamard order, not in the OVSF numbering of 3GPP TS 25.223.
   * - 0x014
     - ``FIRST_SLOT``
     - RW
     - 0
     - Bits 7:0, first slot number that the set applies to
   * - 0x018
     - ``COMMIT``
     - RW
     - 0
     - Write 1 to bit 0 to send the set. Bit 0 reads 1 while a transfer is in progress, bit 1 reads 1 while the core
       holds a current or a pending set
   * - 0x01C
     - ``STATUS``
     - RW1C
     - 0
     - Bits 5:0, sticky events, each cleared by writing 1 to it
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 7:0, ``apb_irq`` is high while ``STATUS & IRQ_ENABLE`` is not zero
   * - 0x024
     - ``DROP_COUNT``
     - RO
     - 0
     - Bits 15:0, dropped slots, saturating at 0xFFFF
   * - 0x028
     - ``PIVOT_CODES``
     - RO
     - 0
     - Bits 15:0, codes whose pivot was below the floor in the last slot whose job program ended
   * - 0x02C
     - ``LAST_SLOT``
     - RO
     - 0
     - Bits 7:0 the last slot whose trailer completed a detection, bit 8 set once a slot has completed since the APB
       reset

Bits that a register does not define read as zero. Addresses 0x030 to 0xFFF are unmapped.

Status bits
~~~~~~~~~~~

``STATUS`` collects events from the core, and bits 7:0 of a trailer word describe that one slot in the same positions.

.. list-table::
   :header-rows: 1

   * - Bit
     - ``STATUS`` event
     - Trailer of the slot
   * - 0
     - A slot's trailer completed its detection
     - The slot was detected
   * - 1
     - A slot was dropped
     - The slot was dropped
   * - 2
     - A slot was dropped because its header found no set
     - The slot was dropped for that reason
   * - 3
     - A slot's job program ended with ``PIVOT_CODES`` not zero
     - A pivot of the slot was below the floor
   * - 4
     - An estimate set was discarded: a stale header, a set that ended early or ran long, or a set whose slot was
       dropped before its build ended (raised when the build ends)
     - The slot's own set ended early or ran long, so the slot was dropped
   * - 5
     - An accepted header made the pending set current
     - This slot was detected, and its header made the pending set current

A header that finds no set sets bits 1 and 2 but not bit 4. Words discarded after a core reset set no bit.

``PIVOT_CODES`` takes the floored codes of every slot whose job program ends, zero included. A code is flagged if its
pivot was below the floor in any Schur step of the slot. ``PIVOT_CODES`` changes when the job program ends and
``LAST_SLOT`` when the slot's trailer is pushed. While a slot's field 2 is decided, ``PIVOT_CODES`` already holds that
slot's codes and ``LAST_SLOT`` still names the slot detected before it. ``DROP_COUNT`` counts each dropped slot once, a headless run as one slot.

Core events reach ``STATUS``, ``DROP_COUNT``, ``PIVOT_CODES`` and ``LAST_SLOT`` through a status transfer across the
clock domains. An event shows in the registers at the third to sixteenth ``apb_clk`` rising edge after the ``core_clk`` edge that raises it, and ``apb_irq``
rises at the same edge as its ``STATUS`` bit. Every event arrives unless a core reset comes first.

APB access
~~~~~~~~~~

Every transfer has exactly one wait state, except around an APB reset (see Requests that meet). ``apb_pready`` is low
in the first access cycle and high in the second.

.. list-table::
   :header-rows: 1

   * - Signal
     - Setup cycle
     - Access cycle 1
     - Access cycle 2
   * - ``apb_psel``
     - 1
     - 1
     - 1
   * - ``apb_penable``
     - 0
     - 1
     - 1
   * - ``apb_pready``
     - 0
     - 0
     - 1
   * - ``apb_pslverr``
     - 0
     - 0
     - 1 if refused
   * - ``apb_prdata``
     - any
     - any
     - Read word

A write takes effect at the rising edge that ends access cycle 1. A read returns the value that the register holds in
access cycle 1. ``apb_prdata`` shows the addressed register in every cycle, and is valid only with ``apb_pready``. A new transfer
can start in the cycle after access cycle 2. The block refuses a transfer, with ``apb_pslverr`` high, in these cases,
and a refused write changes nothing.

* The address is unmapped. A read returns zero.
* A write addresses ``ID``, ``DROP_COUNT``, ``PIVOT_CODES`` or ``LAST_SLOT``.
* A write addresses ``COMMIT`` while bit 0 reads 1, whatever the data.

Set-up sets
~~~~~~~~~~~

A write of 1 to ``COMMIT`` bit 0 copies ``CODE_MASK``, ``MOD_MASK``, ``NOISE``, ``SCRAMBLE`` and ``FIRST_SLOT`` into the
transfer registers and raises a request to the core. The core loads the set on the request's synchronized rising edge
and acknowledges it. Bit 0 reads 1 from the write until the acknowledge has returned to idle, 5 to 7 ``apb_clk``
cycles: it falls at the fifth to seventh ``apb_clk`` rising edge after the edge at which the write takes effect. When bit 0 falls, bit 1 already shows the loaded set, unless a core reset came in between. A write of 0 to
bit 0 sends nothing.

The core keeps two sets, the current one and a pending one. A loaded set becomes pending and replaces an older pending
set. When a header is accepted, a pending set whose ``FIRST_SLOT`` is the header's slot number or behind it (by 0 to
127 modulo 256) becomes the current set, and the slot takes a copy of the current set for its build, detection,
decisions and trailer. Held and discarded headers change no set. After a core reset the core has no set, and every slot
whose header is judged is dropped with ``STATUS`` bit 2 until a set has been loaded.

Resets and registers
--------------------

Each reset acts on its own clock domain. The specification, section Clocks, resets and modes, gives the rules and the
minimum lengths. This table gives the effect of each reset alone on what you can read.

.. list-table::
   :header-rows: 1

   * - Register or state
     - Core reset alone
     - APB reset alone
   * - ``CODE_MASK``, ``MOD_MASK``, ``NOISE``, ``SCRAMBLE``, ``FIRST_SLOT``, ``IRQ_ENABLE``
     - Kept
     - Cleared
   * - ``COMMIT`` bit 0
     - Kept. A transfer in flight ends as given under Requests that meet.
     - Cleared. A transfer in flight is aborted.
   * - ``COMMIT`` bit 1
     - Falls at the second or third ``apb_clk`` rising edge after the reset begins, and rises again if the core then loads a set in flight
     - Reads 0 until the core's value has crossed the synchronizer again (see Requests that meet)
   * - ``STATUS``, ``DROP_COUNT``, ``PIVOT_CODES``, ``LAST_SLOT``
     - Kept. Events the core had not yet sent are lost.
     - Cleared. Events that the core raises during the reset arrive after it.
   * - Current and pending sets in the core
     - Dropped
     - Kept
   * - Sample buffers, slot order, set under build, symbol buffer
     - Emptied, with no trailer and no drop count
     - Kept, detection goes on

``ID`` never changes. A core reset stops the core's ports at once: ``est_ready`` and ``sym_valid`` fall as the reset
begins, and the word shown on ``sym_data`` is withdrawn.

Requests that meet
------------------

Where two requests can meet on one register, port or resource, the outcome is as follows. Edges are rising edges of
the clock named.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to a set-up register while a ``COMMIT`` transfer is in flight
     - The register takes the new value at once. The set in flight keeps the values of its ``COMMIT``, and the next
       ``COMMIT`` sends the new one. The order is free.
   * - A write to ``COMMIT`` while bit 0 reads 1
     - Refused with ``apb_pslverr``. The set in flight is unaffected.
   * - A new set reaches the core in the cycle in which a header is accepted
     - The header uses the sets as they were before, and the new set becomes pending.
   * - A ``STATUS`` read while an event arrives
     - The read returns ``STATUS`` as it stands in access cycle 1. An event merged at the edge that ends that cycle,
       or later, shows in the next read. No event is lost.
   * - A write of 1 to a ``STATUS`` bit at the edge at which an event sets it
     - The bit stays set, since the write could not have seen that event.
   * - A ``DROP_COUNT`` read while slots are dropped
     - The read returns a whole 16-bit count. Drops reach the count in batches, one batch per status transfer, within
       the event delay given under Status bits.
   * - A header while the response buffer is in use (previous slot still built, detected or decided)
     - The header is held with ``est_ready`` low until that slot's trailer has entered the symbol buffer, or, for a
       slot that was dropped, until its build has ended.
   * - A slot's samples start while the lane array detects the slot before
     - The samples go to the other sample buffer. Detection of the new slot starts after the slot before has left the
       feedback unit and the new slot's set has been built.
   * - A ``smp_first`` with no free sample buffer
     - Rules 2 to 4 of Sample stream, in that order: with two free places the older complete slot still waiting for
       its set is dropped and the new slot takes its buffer, and if no slot waits, the new slot is dropped.
   * - A set that ends early or runs long
     - Its slot is dropped with trailer status 0x12 and ``STATUS`` bits 1 and 4. A header that ended the set early is
       judged next.
   * - A set that never comes
     - The slot waits until a later slot's header is accepted, a later ``smp_first`` needs its buffer, or a later
       ``smp_first`` finds fewer than two free places while the slot heads the slot order. It is then dropped with
       trailer status 0x02.
   * - ``sym_ready`` low while the symbol buffer is full
     - The feedback unit pauses and no word is lost. The lane array finishes the slot's job program, the next header
       is held, and the sample port goes on storing slots and dropping them by the rules above.
   * - The feedback unit and the lane array on the response buffer
     - The lane array goes first, and the feedback unit's read waits for a cycle in which the lane array does not use
       the buffer. Only the timing changes.
   * - Core reset during a set-up transfer
     - The core loads the set after the reset if the request is still up when it leaves reset, which is the case
       unless the core's acknowledge had already reached the APB side. Otherwise the set is dropped with the others.
       Once a read has shown bit 0 as 0, the next read of ``COMMIT`` shows in bit 1 which happened.
   * - Core reset during a status transfer
     - The snapshot in flight is merged whole or not at all. Events not yet sent are lost.
   * - Core reset during a slot, an estimate set or a symbol transfer
     - The slot is aborted with no trailer and no count. Its remaining sample words form a headless run (one drop, one
       trailer). Estimate words are discarded up to the next header. ``sym_valid`` falls at once, and the words in the
       symbol buffer are lost.
   * - APB reset during a set-up transfer
     - ``COMMIT`` reads idle after the reset. The core loads the whole set if its synchronizer had already seen the
       request, and otherwise keeps its sets. The transfer registers keep their values through the reset.
   * - APB reset during a status transfer
     - The registers clear. A snapshot whose acknowledge the core has not yet seen, and every event raised during the
       reset, are merged after the reset ends, so events from just before the reset can show after it.
   * - APB reset during a slot, an estimate set or a symbol transfer
     - No effect. Detection goes on.
   * - APB reset during an APB transfer
     - ``apb_pready`` stays low. The transfer completes after the reset with the extra wait states given below, and a
       write then takes effect.
   * - Both resets together
     - Each domain behaves as for its own reset. The two may be released in either order once each has met its
       minimum length.
   * - APB access in the first cycles after an APB reset
     - Number the ``apb_clk`` edges from the first one at which ``apb_rst_n`` is seen high. A transfer whose setup
       phase ends at edge 3 or later has one wait state. A transfer whose setup phase ended earlier ends at edge 5, with
       extra wait states. A read whose access cycle 1 ends at edge 4 or earlier returns ``COMMIT`` bit 1 as 0.
   * - APB access during and after a core reset
     - Unaffected, with one wait state. A ``COMMIT`` written then waits for the core to leave reset.
   * - Sample and estimate words in the first cycles after a core reset
     - As given under Sample stream and Estimate port. A lost ``smp_first`` turns its slot into a headless run.
