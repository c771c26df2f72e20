# Lane array job program

from dataclasses import dataclass, field
from typing import Optional

# Banks
SMP, RSP, GEN0, GEN1, FFT, FB0, FB1, FB2, FB3 = "smp", "rsp", "gen0", "gen1", "fft", "fb0", "fb1", "fb2", "fb3"
BANK_NUMBER = {SMP: "0/1", RSP: 2, GEN0: 3, GEN1: 4, FFT: 5, FB0: 6, FB1: 7, FB2: 8, FB3: 9}
BANK_WORDS = {SMP: 512, RSP: 512, GEN0: 256, GEN1: 256, FFT: 512, FB0: 256, FB1: 256, FB2: 256, FB3: 256}

# Fixed-point constants
ONE = 8192
# H = 2^19 / G stays within 12 bits only for pivots of 257 and above
FLOOR = 257
NSH_BITS = 14
SCALE_SHIFT = 6
BSHIFT = 4
H_EXP = 19
VONE = 1024
STEP_CAP = 3
CONVERGED_LSB = 2

# Shifts of the derived matrices (see the detection chapter for the derivation)
SHIFT_SCHUR = 6
SHIFT_INVERSE = H_EXP - 14
SHIFT_TAPS = -1
SHIFT_PRODUCT = 3
SHIFT_WHITEN = H_EXP - 9 - SHIFT_PRODUCT
SHIFT_OUTPUT = H_EXP - 17 - SHIFT_TAPS + SHIFT_PRODUCT
SHIFT_FEEDBACK = H_EXP - 11 - BSHIFT

# Result addresses shared with the feedback unit
# Field 2's v goes to gen0 over Q, which filter2 has finished with, so that the feedback unit can read it while
# output2 reads HT from the response bank in every cycle.
VBANK = (RSP, GEN0)
VBASE = (0, 0)
BBASE = 0
ZBASE = 0
MIDAMBLE_WORD = 432


@dataclass
class Region:
    """A named address range of one bank, in words."""
    name: str
    bank: str
    start: int
    words: int

    @property
    def end(self):
        return self.start + self.words


def _regions(*items):
    return {item.name: item for item in items}


# Memory map: every operand names one of these, and the model checks each access against it
REGIONS = _regions(
    Region("samples", SMP, 0, 432),
    Region("midamble", SMP, 432, 32),
    Region("resp", RSP, 0, 512),
    Region("a_x", GEN0, 0, 256),
    Region("a_y", GEN1, 0, 256),
    Region("r0_x", FFT, 0, 64),
    Region("r0_y", FB0, 0, 64),
    Region("r1_x", FFT, 64, 64),
    Region("r1_y", FB0, 64, 64),
    Region("g_x", FB1, 0, 64),
    Region("g_y", FB2, 0, 64),
    Region("g_row", FB3, 0, 128),
    Region("f_x", GEN0, 64, 64),
    Region("f_y", GEN1, 64, 64),
    Region("f_row", FB0, 128, 128),
    Region("ht_temp_x", FB1, 64, 64),
    Region("ht_temp_y", FB2, 64, 64),
    Region("ht_row", FFT, 256, 128),
    Region("h_x", FB1, 128, 64),
    Region("h_y", FB2, 128, 64),
    Region("b_0", FB0, BBASE, 32),
    Region("b_1", FB1, BBASE, 32),
    Region("b_2", FB2, BBASE, 32),
    Region("b_3", FB3, BBASE, 32),
    Region("q_x", FFT, 0, 256),
    Region("q_y", GEN0, 0, 256),
    Region("p_x", FFT, 384, 64),
    Region("p_y", RSP, 384, 64),
    Region("ht_x", FFT, 448, 64),
    Region("ht_y", RSP, 448, 64),
    Region("z", GEN1, ZBASE, 184),
    Region("v_0", VBANK[0], VBASE[0], 176),
    Region("v_1", VBANK[1], VBASE[1], 176),
)


@dataclass
class Affine:
    """Index = base + blk*b + row*r + grp*g + low*t_low + high*t_high."""
    base: int = 0
    blk: int = 0
    row: int = 0
    grp: int = 0
    low: int = 0
    high: int = 0

    def at(self, b=0, r=0, g=0, t_low=0, t_high=0):
        return self.base + self.blk * b + self.row * r + self.grp * g + self.low * t_low + self.high * t_high


@dataclass
class OperandA:
    region: str
    fmt: str = "c16"          # c16 value index or smp8 element index
    index: Affine = field(default_factory=Affine)
    conj: bool = False


@dataclass
class OperandB:
    x: str
    y: str
    word: Affine
    conj: bool = False


@dataclass
class Segment:
    lo: str                   # "0", "r+1" or "4g"
    hi: object                # int n, "r" or "4g+4"
    tmod: int
    a: OperandA
    b: OperandB
    subtract: bool = False
    only_block: Optional[int] = None


@dataclass
class PairDest:
    x: str
    y: str
    word: Affine              # grp counts g, or g/2 with split
    split: Optional[tuple] = None


@dataclass
class RowDest:
    region: str
    word: Affine              # words word(b, r) + 2g and + 2g + 1


@dataclass
class MacOp:
    name: str
    rows: int
    segments: list
    gsel: str = "all"
    nblk: int = 1
    reverse: bool = False     # blocks and rows in falling order
    init: object = "zero"     # "zero", "ident" or ("mem", x_region, y_region, Affine)
    shift: int = 0
    nsh: int = 0              # the writeback shift adds nsh * NSH
    options: tuple = ()
    pair: Optional[PairDest] = None
    rowdest: Optional[RowDest] = None
    drain: bool = False
    step: Optional[int] = None
    kind: str = "mac"


@dataclass
class CopyOp:
    """Copy M[r][c] (value base + row*r + col*c of one bank) into pair layout."""
    name: str
    rows: int
    source: str
    base: int
    row: int
    col: int
    pair: PairDest = None
    kind: str = "copy"
    step: Optional[int] = None


def _conj_g_row(region):
    # conj(G[k][r]) from a row-major matrix, term k
    return OperandA(region, "c16", Affine(base=2 * REGIONS[region].start, row=1, low=16), conj=True)


def _pair_rows(x, y, conj=False, base=0):
    return OperandB(x, y, Affine(base=base, grp=1, low=4), conj=conj)


def _field_ops(f):
    first_chip = 0 if f == 0 else 496
    element = 2 * first_chip
    midamble = 2 * MIDAMBLE_WORD + 32 * f
    q_conj_lead = OperandB("q_x", "q_y", Affine(base=64, grp=1, low=4, high=128), conj=True)
    lead_segments = [
        Segment("0", 32, 16, OperandA("samples", "smp8", Affine(base=element, low=2, high=1)), q_conj_lead),
    ]
    if f == 1:
        lead_segments.append(
            Segment("0", 32, 16, OperandA("midamble", "c16", Affine(base=midamble, low=1, high=16)),
                    q_conj_lead, subtract=True))
    lead = MacOp(f"lead{f + 1}", rows=1, segments=lead_segments, shift=SHIFT_WHITEN, options=("r12",),
                 rowdest=RowDest("z", Affine(base=ZBASE)))

    # Midamble tail: chips 16..30 of block 21 (field 1) or chips 0..14 of block 0 (field 2)
    mid_rows = 64 if f == 0 else 0
    filt = MacOp(f"filter{f + 1}", rows=1, nblk=22, shift=SHIFT_WHITEN, options=("r12",), segments=[
        Segment("0", 62, 31, OperandA("samples", "smp8", Affine(base=element, blk=32, low=2, high=1)),
                OperandB("q_x", "q_y", Affine(grp=1, low=4, high=128), conj=True)),
        Segment("0", 16, 16, OperandA("z", "c16", Affine(base=2 * ZBASE, blk=16, low=1)),
                OperandB("p_x", "p_y", Affine(base=384, grp=1, low=4), conj=True), subtract=True),
        Segment("0", 32, 16, OperandA("midamble", "c16", Affine(base=midamble, low=1, high=16)),
                OperandB("q_x", "q_y", Affine(base=mid_rows, grp=1, low=4, high=128), conj=True),
                subtract=True, only_block=21 if f == 0 else 0),
    ], rowdest=RowDest("z", Affine(base=ZBASE + 8, blk=8)))

    # Field 1 reads HT from the feedback banks, which the feedback unit takes only after output1, so that its
    # writes of v to the response bank meet no read there. Field 2 gives its blocks from 21 down, in the feedback
    # unit's order.
    ht = OperandB("ht_temp_x", "ht_temp_y", Affine(base=64, grp=1, low=4)) if f == 0 else \
        OperandB("ht_x", "ht_y", Affine(base=448, grp=1, low=4))
    output = MacOp(f"output{f + 1}", rows=1, nblk=22, reverse=(f == 1), shift=SHIFT_OUTPUT, segments=[
        Segment("4g", 16, 16, OperandA("z", "c16", Affine(base=2 * ZBASE + 16, blk=16, low=1)), ht),
    ], rowdest=RowDest(f"v_{f}", Affine(base=VBASE[f], blk=8)))
    return [lead, filt, output]


def schur_step(step):
    chol_segments = []
    if step > 0:
        chol_segments.append(Segment("0", 16, 16, _conj_g_row("f_row"), _pair_rows("f_x", "f_y", base=64),
                                     subtract=True))
    chol_segments.append(Segment("0", "r", 16, _conj_g_row("g_row"), _pair_rows("g_x", "g_y"), subtract=True))
    chol = MacOp(f"chol{step}", rows=16, gsel="upper", segments=chol_segments,
                 init=("mem", "r0_x", "r0_y", Affine(base=0, row=4, grp=1)), shift=SHIFT_SCHUR,
                 options=("pivot", "scale", "lzero", "r12"),
                 pair=PairDest("g_x", "g_y", Affine(base=0, row=4, grp=1)),
                 rowdest=RowDest("g_row", Affine(base=0, row=8)), drain=True, step=step)
    solve = MacOp(f"solve{step}", rows=16, segments=[
        Segment("0", "r", 16, _conj_g_row("g_row"), _pair_rows("f_x", "f_y", base=64), subtract=True),
    ], init=("mem", "r1_x", "r1_y", Affine(base=64, row=4, grp=1)), shift=SHIFT_SCHUR, options=("scale", "r12"),
        pair=PairDest("f_x", "f_y", Affine(base=64, row=4, grp=1)),
        rowdest=RowDest("f_row", Affine(base=128, row=8)), drain=True, step=step)
    return [chol, solve]


def setup_ops():
    a_pair = OperandB("a_x", "a_y", Affine(grp=1, low=4, high=128))
    return [
        MacOp("corr0", rows=16, gsel="upper", nsh=1, options=("noise", "unit"), segments=[
            Segment("0", 62, 31, OperandA("resp", "c16", Affine(row=64, low=1, high=32), conj=True), a_pair),
        ], pair=PairDest("r0_x", "r0_y", Affine(base=0, row=4, grp=1))),
        MacOp("corr1", rows=16, nsh=1, segments=[
            Segment("0", 15, 16, OperandA("resp", "c16", Affine(base=16, row=64, low=1), conj=True),
                    OperandB("a_x", "a_y", Affine(grp=1, low=4))),
            Segment("0", 15, 16, OperandA("resp", "c16", Affine(base=48, row=64, low=1), conj=True),
                    OperandB("a_x", "a_y", Affine(base=128, grp=1, low=4))),
        ], pair=PairDest("r1_x", "r1_y", Affine(base=64, row=4, grp=1))),
    ]


def derive_ops():
    return [
        # HT = H^T by forward substitution G^T HT = I
        MacOp("inverse", rows=16, init="ident", shift=SHIFT_INVERSE, options=("scale", "r12"), segments=[
            Segment("4g", "r", 16, OperandA("g_row", "c16", Affine(row=1, low=16)),
                    _pair_rows("ht_temp_x", "ht_temp_y", base=64), subtract=True),
        ], pair=PairDest("ht_temp_x", "ht_temp_y", Affine(base=64, row=4, grp=1)),
            rowdest=RowDest("ht_row", Affine(base=256, row=8)), drain=True),
        CopyOp("copy_h", rows=16, source="ht_row", base=512, row=1, col=16,
               pair=PairDest("h_x", "h_y", Affine(base=128, row=4, grp=1))),
        # B = H F, terms k = t - 1 for t = r+1..16
        MacOp("feedback", rows=16, shift=SHIFT_FEEDBACK, segments=[
            Segment("r+1", 17, 32, OperandA("ht_row", "c16", Affine(base=512 - 16, row=1, low=16)),
                    OperandB("f_x", "f_y", Affine(base=64 - 4, grp=1, low=4))),
        ], pair=PairDest(FB0, FB1, Affine(base=BBASE, row=2, grp=1), split=(FB2, FB3))),
        # Q = A H over 2 antennas x 32 chips
        MacOp("taps", rows=32, nblk=2, shift=SHIFT_TAPS, nsh=1, options=("r12",), segments=[
            Segment("0", "4g+4", 16, OperandA("resp", "c16", Affine(blk=32, row=1, low=64)),
                    _pair_rows("h_x", "h_y", base=128)),
        ], pair=PairDest("q_x", "q_y", Affine(base=0, blk=128, row=4, grp=1))),
        # P = F H
        MacOp("whiten", rows=16, shift=SHIFT_PRODUCT, options=("r12",), segments=[
            Segment("0", "4g+4", 16, OperandA("f_row", "c16", Affine(base=256, row=16, low=1)),
                    _pair_rows("h_x", "h_y", base=128)),
        ], pair=PairDest("p_x", "p_y", Affine(base=384, row=4, grp=1))),
        # HT for field 2 from the inverse's own pair output: a start value only, written back at shift 0
        MacOp("copy_ht", rows=16, segments=[], init=("mem", "ht_temp_x", "ht_temp_y", Affine(base=64, row=4, grp=1)),
              pair=PairDest("ht_x", "ht_y", Affine(base=448, row=4, grp=1))),
    ]


def program(steps=STEP_CAP):
    ops = setup_ops()
    for step in range(steps):
        ops += schur_step(step)
    ops += derive_ops()
    ops += _field_ops(0) + _field_ops(1)
    return ops


def _affine_text(a):
    parts = [str(a.base)] if a.base else []
    for name, value in (("b", a.blk), ("r", a.row), ("g", a.grp), ("tl", a.low), ("th", a.high)):
        if value:
            parts.append(f"{value}{name}" if value != 1 else name)
    return " + ".join(parts) or "0"


def describe(op):
    """One block of text per operation, in the fields of the engine rules."""
    if op.kind == "copy":
        order = "row order" if op.col == 1 else f"column order, col {op.col}"
        return [f"{op.name}: copy {op.rows} rows from {op.source} value {op.base} + {op.row}r + {op.col}c ({order})",
                f"    to pair {op.pair.x}/{op.pair.y} word {_affine_text(op.pair.word)}"]
    init = op.init if isinstance(op.init, str) else f"mem {op.init[1]}/{op.init[2]} word {_affine_text(op.init[3])}"
    shift = f"{op.shift}" + (" + NSH" if op.nsh else "")
    lines = [f"{op.name}: rows {op.rows}{' reversed' if op.reverse else ''}, nblk {op.nblk}, gsel {op.gsel}, "
             f"init {init}, shift {shift}, options {' '.join(op.options) or '-'}{', drain' if op.drain else ''}"]
    for number, seg in enumerate(op.segments, 1):
        a = seg.a
        a_text = f"{a.region} {a.fmt} {_affine_text(a.index)}"
        lines.append(f"    seg{number}: t {seg.lo}..{seg.hi}-1 tmod {seg.tmod}"
                     f"{' block ' + str(seg.only_block) + ' only' if seg.only_block is not None else ''}"
                     f"{' subtract' if seg.subtract else ''}; a {'conj ' if a.conj else ''}{a_text}; "
                     f"b {'conj ' if seg.b.conj else ''}{seg.b.x}/{seg.b.y} word {_affine_text(seg.b.word)}")
    if op.pair:
        split = f", odd groups {op.pair.split[0]}/{op.pair.split[1]}" if op.pair.split else ""
        lines.append(f"    pair dest {op.pair.x}/{op.pair.y} word {_affine_text(op.pair.word)}{split}")
    if op.rowdest:
        lines.append(f"    row dest {op.rowdest.region} word {_affine_text(op.rowdest.word)} + 2g")
    return lines


if __name__ == "__main__":
    print("Regions")
    for region in REGIONS.values():
        print(f"    {region.name:10s} bank {BANK_NUMBER[region.bank]:>3} {region.bank:5s} "
              f"words {region.start}..{region.end - 1}")
    print("Program")
    for op in program():
        print("\n".join(describe(op)))
