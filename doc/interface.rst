Suleja-JD interface
===================

This document gives everything that is seen at the ports and registers of ``suleja_jd``: signal timing, stream
formats, register behaviour, resets, and the outcome wherever two requests meet on one register or resource.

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
     - Slot number, sampled with ``smp_first``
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
     - Estimate word accepted when both are high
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
     - Symbol word valid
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
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Transfer done, one wait state on every access
   * - ``apb_pslverr``
     - out
     - 1
     - Error on an unmapped address or a write to a read-only register
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, level, in ``apb_clk``

Sample stream
~~~~~~~~~~~~~

``smp_data`` carries one chip: bits 7:0 antenna 0 in-phase, 15:8 antenna 0 quadrature, 23:16 antenna 1 in-phase and
31:24 antenna 1 quadrature, each a signed 8-bit value. A slot is exactly 864 words, the first with ``smp_first``. Words
may come in consecutive cycles or with gaps. The port has no ready.

A slot is dropped and counted in ``DROP_COUNT`` when its ``smp_first`` finds no free sample buffer, when a new
``smp_first`` arrives before 864 words, or when words arrive with no slot started (the ``smp_first`` was lost in reset).
Words after the 864th and before the next ``smp_first`` are ignored. The port is dead while ``core_rst_n`` is low and for
the two ``core_clk`` cycles after it rises, while the reset synchronizer releases.

Estimate port
~~~~~~~~~~~~~

An estimate set is 289 words. Word 0 is the header, with ``est_first`` high and the slot number in bits 7:0 (other
bits zero). Words 1 to 256 are the channel estimates, in the order code ``k`` (0 to 15), antenna ``a`` (0, 1), tap pair
``p`` (0 to 7). Each word holds taps ``2p`` (bits 31:0) and ``2p+1`` (bits 63:32), each as a 16-bit in-phase value in the
low half and a 16-bit quadrature value in the high half. Words 257 to 288 are the midamble's contribution to chips 352
to 367 and 496 to 511 of each antenna, in the order region (first, second), antenna, chip pair, packed like the taps. The
contributions to chips 367 and 511 are zero. Word 288 has ``est_last`` high. Codes that the slot's code mask excludes
still send their words, and the builder ignores them.

A header is accepted only for a slot whose samples have started and whose set has not yet been built. The port holds a
header (``est_ready`` low) while its slot number is ahead of the newest slot that the sample writer has started, by 1 to
127 modulo 256. A set for any other slot is taken and discarded, and counted. After a core reset, and after a set that
ends early or runs long, words are discarded up to the next header.

Symbol port
~~~~~~~~~~~

Soft symbols leave in decision order: field 1 from block 21 down to block 0, then field 2 from block 21 down to 0, and
within a block the codes in ascending order, skipping codes that the slot's code mask excludes. A trailer word with
``sym_last`` ends every slot, including a slot that was dropped.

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
     - Slot status (see ``STATUS`` bits 7:0)

``sym_valid`` stays high with the same word until ``sym_ready`` is seen high. One word leaves in every cycle in which
``sym_ready`` stays high and words are waiting.

Registers
---------

The register file is in ``apb_clk``. Every access takes one wait state, since ``apb_pready`` is registered from
``apb_psel``. Set-up registers are written freely. ``COMMIT`` copies them into the transfer registers and sends them to
the core as one set. Reads never wait for the core.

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
     - Bits 15:0, noise loading added to the normalized diagonal
   * - 0x010
     - ``SCRAMBLE``
     - RW
     - 0
     - Bits 31:0, scrambling code, two bits per chip, chip ``q`` in bits ``2q+1:2q``
   * - 0x014
     - ``FIRST_SLOT``
     - RW
     - 0
     - Bits 7:0, first slot number that the set applies to
   * - 0x018
     - ``COMMIT``
     - RW
     - 0
     - Write 1 to bit 0 to send the set. Reads bit 0 busy (transfer in progress), bit 1 the core holds a valid set
   * - 0x01C
     - ``STATUS``
     - RW1C
     - 0
     - Sticky events, cleared by writing 1
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 7:0, ``apb_irq`` is high while ``STATUS & IRQ_ENABLE`` is not zero
   * - 0x024
     - ``DROP_COUNT``
     - RO
     - 0
     - Bits 15:0, slots dropped, saturating
   * - 0x028
     - ``PIVOT_CODES``
     - RO
     - 0
     - Bits 15:0, codes whose pivot reached the floor in the last detected slot
   * - 0x02C
     - ``LAST_SLOT``
     - RO
     - 0
     - Bits 7:0 the last slot number completed, bit 8 set once any slot completed

``STATUS`` bits: 0 slot completed, 1 slot dropped, 2 slot dropped for lack of a valid set, 3 pivot floor reached,
4 estimate set discarded, 5 set-up taken by the core. Bits 7:0 of a trailer word use the same positions for that slot.
A write to ``COMMIT`` while busy is ignored and sets ``apb_pslverr``.

The core keeps two sets, the current one and a pending one. A committed set becomes pending and replaces an older
pending set. At each estimate header, a pending set whose ``FIRST_SLOT`` is the header's slot number or behind it (by
0 to 127 modulo 256) becomes the current set. The slot keeps a copy of the current set through building, detection,
decisions and its trailer. A slot whose header finds no current set is dropped with ``STATUS`` bit 2.

