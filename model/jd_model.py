# Bit-exact detector model

import jd_program as prog
from jd_engine import Engine, Memory, pack_word, unpack_word, signed16, round12

SLOT_CHIPS = 864
EST_WORDS = 289


def chip_code(k, q, scramble):
    """Chip q of code k as an integer complex pair."""
    sign = -1 if bin(k & q).count("1") & 1 else 1
    rot = (scramble >> (2 * q)) & 3
    re, im = ((1, 0), (0, 1), (-1, 0), (0, -1))[rot]
    return sign * re, sign * im


def unpack_taps(word):
    return [(signed16(word >> s), signed16(word >> (s + 16))) for s in (0, 32)]


def build_responses(est_words, code_mask, scramble):
    """Response bank words: A[t][k] (t = 32a + c) is value 64k + t, word 32k + 16a + c/2."""
    words = [0] * 512
    for k in range(16):
        for a in range(2):
            taps = []
            for p in range(8):
                taps += unpack_taps(est_words[1 + 16 * k + 8 * a + p])
            values = []
            for c in range(32):
                re = im = 0
                if (code_mask >> k) & 1 and c < 31:
                    for q in range(max(0, c - 15), min(15, c) + 1):
                        cr, ci = chip_code(k, q, scramble)
                        hr, hi = taps[c - q]
                        re += cr * hr - ci * hi
                        im += cr * hi + ci * hr
                values.append((round12(re, 0), round12(im, 0)))
            for pair in range(16):
                words[32 * k + 16 * a + pair] = pack_word(values[2 * pair], values[2 * pair + 1])
    return words


def response_value(words, index):
    """Value index of the response bank: A[t][k] is value 64k + t."""
    return unpack_word(words[index >> 1])[index & 1]


def pair_copy(words):
    """Words of a_x and a_y: A[t][k] in half k%2 of word 4t + k/4, of a_x for k%4 < 2 and of a_y otherwise."""
    a_x = [0] * 256
    a_y = [0] * 256
    for t in range(64):
        for g in range(4):
            values = [response_value(words, t + 64 * (4 * g + l)) for l in range(4)]
            a_x[4 * t + g] = pack_word(values[0], values[1])
            a_y[4 * t + g] = pack_word(values[2], values[3])
    return a_x, a_y


def response_nsh(words):
    """NSH from the largest squared norm of a code's responses, chips 0 to 30 of both antennas at 12 bits."""
    largest = 0
    for k in range(16):
        energy = 0
        for a in range(2):
            for c in range(31):
                re, im = response_value(words, 64 * k + 32 * a + c)
                energy += (re >> 4) ** 2 + (im >> 4) ** 2
        largest = max(largest, energy)
    return max(1, largest.bit_length() - prog.NSH_BITS)


def sample_words(chips):
    """Sample bank words 0..431 from 864 chip words (the smp_data format)."""
    return [(chips[2 * m] & 0xFFFFFFFF) | ((chips[2 * m + 1] & 0xFFFFFFFF) << 32) for m in range(432)]


def load_slot(memory, chips, est_words, code_mask, scramble):
    """Fill the banks as the sample writer and the response builder do, and return the builder's NSH."""
    for bank in memory.words:
        memory.invalidate(bank)
    for address, word in enumerate(sample_words(chips)):
        memory.write(prog.SMP, address, word, "samples")
    for index in range(32):
        memory.write(prog.SMP, prog.MIDAMBLE_WORD + index, est_words[257 + index], "midamble")
    responses = build_responses(est_words, code_mask, scramble)
    for address, word in enumerate(responses):
        memory.write(prog.RSP, address, word, "resp")

    # Write the pair copy of A, which the builder writes together with the responses
    a_x, a_y = pair_copy(responses)
    for address in range(256):
        memory.write(prog.GEN0, address, a_x[address], "a_x")
        memory.write(prog.GEN1, address, a_y[address], "a_y")
    return response_nsh(responses)


def converged(previous, current):
    for (m0, e0), (m1, e1) in zip(previous, current):
        if e0 != e1 or abs(m0 - m1) > prog.CONVERGED_LSB:
            return False
    return True


def run_program(memory, code_mask, noise, nsh, step_cap=prog.STEP_CAP, trace=None):
    """Run the job program for one slot with the builder's NSH, returning the engine (cycles, pivots, steps, solves)."""
    engine = Engine(memory, code_mask, noise)
    engine.nsh = nsh
    engine.trace = trace
    for op in prog.setup_ops():
        engine.run(op)
    previous = None
    for step in range(step_cap):
        chol, solve = prog.schur_step(step)
        engine.run(chol)
        engine.steps = step + 1
        current = list(engine.inv)
        # Stop once the pivots repeat: the previous F still matches the new G
        if previous is not None and converged(previous, current):
            break
        engine.run(solve)
        engine.solves = step + 1
        previous = current
    for op in prog.derive_ops():
        engine.run(op)
    for f in range(2):
        for op in prog._field_ops(f):
            engine.run(op)
    return engine


def feedback_field(memory, field, code_mask, mod_mask):
    """Decisions of one field, in output order: (block, code, soft_re, soft_im)."""
    taps = [[None] * 16 for _ in range(16)]
    for k in range(16):
        for h in range(2):
            for m in range(4):
                word = memory.read(prog.FB0 if m == 0 else (prog.FB1, prog.FB2, prog.FB3)[m - 1],
                                   prog.BBASE + 2 * k + h, "feedback taps")
                v0, v1 = unpack_word(word)
                taps[k][8 * h + 2 * m] = v0
                taps[k][8 * h + 2 * m + 1] = v1
    later = [(0, 0)] * 16
    out = []
    half = 1 << (prog.BSHIFT - 1)
    for n in reversed(range(22)):
        decisions = [(0, 0)] * 16
        for k in range(16):
            if not (code_mask >> k) & 1:
                continue
            index = 2 * prog.VBASE[field] + 16 * n + k
            v = unpack_word(memory.read(prog.VBANK[field], index >> 1, "feedback v"))[index & 1]
            sum_re = sum_im = 0
            for j in range(16):
                br, bi = taps[k][j]
                dr, di = later[j]
                sum_re += br * dr - bi * di
                sum_im += br * di + bi * dr
            y_re = v[0] - ((sum_re + half) >> prog.BSHIFT)
            y_im = v[1] - ((sum_im + half) >> prog.BSHIFT)
            qam = (mod_mask >> k) & 1
            decisions[k] = (slice_component(y_re, qam), slice_component(y_im, qam))
            out.append((n, k, soft(y_re), soft(y_im)))
        later = decisions
    return out


def slice_component(x, qam):
    if not qam:
        return 1 if x >= 0 else -1
    if x >= 2 * prog.VONE:
        return 3
    if x >= 0:
        return 1
    if x >= -2 * prog.VONE:
        return -1
    return -3


def soft(y):
    return max(-1024, min(1023, y >> 3))


def symbol_word(field, block, code, soft_re, soft_im):
    return (code << 28) | (field << 27) | (block << 22) | ((soft_re & 0x7FF) << 11) | (soft_im & 0x7FF)


def trailer_word(slot, code_mask, status):
    return ((slot & 0xFF) << 24) | ((code_mask & 0xFFFF) << 8) | (status & 0xFF)


STATUS_DONE = 1 << 0
STATUS_DROP = 1 << 1
STATUS_NOSET = 1 << 2
STATUS_PIVOT = 1 << 3
STATUS_DISCARD = 1 << 4
STATUS_TAKEN = 1 << 5


def detect_slot(chips, est_words, setup, step_cap=prog.STEP_CAP):
    """Soft symbol words of one slot (without the trailer), and the engine."""
    memory = Memory()
    nsh = load_slot(memory, chips, est_words, setup["code_mask"], setup["scramble"])
    engine = run_program(memory, setup["code_mask"], setup["noise"], nsh, step_cap)
    words = []
    for field in range(2):
        for block, code, soft_re, soft_im in feedback_field(memory, field, setup["code_mask"], setup["mod_mask"]):
            words.append(symbol_word(field, block, code, soft_re, soft_im))
    return words, engine, memory


def ahead(slot, reference):
    """Slot is 0..127 ahead of reference, modulo 256."""
    return ((slot - reference) & 0xFF) < 128


class Detector:
    """Port-level behaviour for in-order traffic: set-up selection, detection and trailers."""

    def __init__(self, step_cap=prog.STEP_CAP):
        self.step_cap = step_cap
        self.current = None
        self.pending = None
        self.pivot_codes = 0
        self.last_slot = None
        self.status = 0
        self.drop_count = 0

    def commit(self, setup):
        self.pending = dict(setup)

    def slot(self, slot_number, chips, est_words):
        status = 0
        if self.pending is not None and ahead(slot_number, self.pending["first_slot"]):
            self.current = self.pending
            self.pending = None
            status |= STATUS_TAKEN
            self.status |= STATUS_TAKEN
        if self.current is None:
            self.drop_count += 1
            self.status |= STATUS_DROP | STATUS_NOSET
            return [(1, trailer_word(slot_number, 0, status | STATUS_DROP | STATUS_NOSET))], None
        setup = self.current
        words, engine, _ = detect_slot(chips, est_words, setup, self.step_cap)
        status |= STATUS_DONE
        if engine.pivot_codes:
            status |= STATUS_PIVOT
        self.pivot_codes = engine.pivot_codes
        self.last_slot = slot_number
        self.status |= status
        out = [(0, w) for w in words]
        out.append((1, trailer_word(slot_number, setup["code_mask"], status)))
        return out, engine
