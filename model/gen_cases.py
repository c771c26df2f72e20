#!/usr/bin/env python3
# Test vector generator

import os
import sys

# Keep numpy to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jd_model as jm  # noqa: E402
import jd_program as prog  # noqa: E402
import jd_signal as sig  # noqa: E402
import reference as ref  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SCRAMBLE = 0x1B2D4E87
REG_CODE_MASK, REG_MOD_MASK, REG_NOISE, REG_SCRAMBLE, REG_FIRST_SLOT, REG_COMMIT = 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018
START_LATENCY = 4
FEEDBACK_LATENCY = 12
FEEDBACK_BLOCK = 33
V_LATENCY = 5

# Schur step cap of the detection, set by --steps; the case files always hold the design's own cap
step_cap = prog.STEP_CAP


def random_channel(rng, decay):
    h = (rng.standard_normal((2, 16)) + 1j * rng.standard_normal((2, 16))) * np.exp(-np.arange(16) / decay / 2)
    return h / np.sqrt(np.sum(np.abs(h) ** 2) / 2)


def two_user_channel(rng):
    """Codes 0..7 and 8..15 belong to two users with their own channels."""
    channel = np.zeros((16, 2, 16), complex)
    channel[:8] = random_channel(rng, rng.uniform(1.5, 5.0))
    channel[8:] = random_channel(rng, rng.uniform(1.5, 5.0))
    return channel


def setup_lines(setup):
    return [(REG_CODE_MASK, setup["code_mask"]), (REG_MOD_MASK, setup["mod_mask"]), (REG_NOISE, setup["noise"]),
            (REG_SCRAMBLE, setup["scramble"]), (REG_FIRST_SLOT, setup["first_slot"]), (REG_COMMIT, 1)]


def bench_cycles(engine, code_mask):
    """Estimate from the last input word to the last soft symbol of a slot.

    The feedback unit decides field 2 block by block as output2 lands each block, 21 first."""
    program = sum(engine.cycles.values())
    output_start = program - engine.cycles["output2"]
    decided = 0
    for n in reversed(range(22)):
        decided = max(decided, output_start + engine.block_ready["output2"][n] + V_LATENCY) + FEEDBACK_BLOCK
    return START_LATENCY + max(program, decided + FEEDBACK_LATENCY)


def decision_errors(words, symbols, mod_mask):
    errors = 0
    soft_error = soft_power = 0.0
    largest = 0
    for word in words:
        code, field, block = word >> 28, (word >> 27) & 1, (word >> 22) & 31
        soft_re = (((word >> 11) & 0x7FF) ^ 0x400) - 0x400
        soft_im = ((word & 0x7FF) ^ 0x400) - 0x400
        qam = (mod_mask >> code) & 1
        sent = symbols[field, block, code]
        errors += (jm.slice_component(8 * soft_re, qam) != sent.real) + (jm.slice_component(8 * soft_im, qam) != sent.imag)
        soft = complex(soft_re, soft_im) / 128
        soft_error += abs(soft - sent) ** 2
        soft_power += abs(sent) ** 2
        largest = max(largest, abs(soft_re), abs(soft_im))
    snr = 10 * np.log10(soft_power / soft_error) if soft_power > 0 and soft_error > 0 else float("inf")
    return errors, snr, largest


def edge_blocks(words, symbols, code_mask, mod_mask):
    """Decision errors and soft SNR of block 21 of field 1 and block 0 of field 2."""
    edge = [w for w in words if (w >> 27) & 1 == 0 and (w >> 22) & 31 == 21 or (w >> 27) & 1 == 1 and (w >> 22) & 31 == 0]
    errors, snr, _ = decision_errors(edge, symbols, mod_mask)
    return errors, snr


class Case:
    def __init__(self, name, seed, text):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.text = text
        self.setup = []
        self.samples = []
        self.estimates = []
        self.symbols = []
        self.notes = []
        self.detector = jm.Detector(step_cap)
        self.slot_index = 0
        self.cycles = []
        self.sent = []

    def commit(self, setup, after=None):
        if after is not None:
            self.setup.append(f"after {after}")
        self.setup += [f"{offset:03x} {data:08x}" for offset, data in setup_lines(setup)]
        self.detector.commit(setup)

    def slot(self, number, channel, code_mask, mod_mask, noise_rms, symbols=None, scramble=SCRAMBLE, label="",
             exact_midamble=False, estimate_scale=None, compare=False, decided=False):
        scale = sig.agc_channel(np.ones_like(channel), 0, 0)
        channel = sig.agc_channel(channel, code_mask, mod_mask)
        if symbols is None:
            symbols = sig.symbols_for(self.rng, code_mask, mod_mask)
        estimate = None
        if estimate_scale is not None:
            estimate = channel * estimate_scale[:, None, None]
        made = sig.make_slot(self.rng, channel, code_mask, mod_mask, noise_rms, symbols=symbols, scramble=scramble,
                             exact_midamble=exact_midamble, estimate=estimate)

        est = sig.estimate_words(number, made["taps"], made["contrib"])
        for index, chip in enumerate(made["chips"]):
            self.samples.append(f"{1 if index == 0 else 0} {number & 0xFF:02x} {chip:08x}")
        for index, word in enumerate(est):
            self.estimates.append(f"{1 if index == 0 else 0} {1 if index == len(est) - 1 else 0} {word:016x}")
        if compare:
            plain = list(est[:257]) + [0] * 32
            bare, _, _ = jm.detect_slot(made["chips"], plain, self.detector.pending or self.detector.current)
            self.compare = edge_blocks(bare, symbols, code_mask, mod_mask)
        out, engine = self.detector.slot(number, made["chips"], est)
        for last, word in out:
            self.symbols.append(f"{last} {word:08x}")
        setup = self.detector.current
        summary = f"slot {self.slot_index} (number {number:#04x}) {label}"
        if engine is None:
            self.notes.append(f"{summary}: dropped, trailer only")
        else:
            words = [w for last, w in out if not last]
            kept = [w for w in words if not (engine.pivot_codes >> (w >> 28)) & 1]
            errors, snr, largest = decision_errors(kept, symbols, setup["mod_mask"])
            cycles = bench_cycles(engine, setup["code_mask"])
            self.cycles.append(cycles)
            self.notes.append(
                f"{summary}: code mask {setup['code_mask']:#06x}, 16QAM mask {setup['mod_mask']:#06x}, "
                f"NOISE {setup['noise']}, noise {noise_rms} LSB rms, clipped samples {made['clipped']}, "
                f"NSH {engine.nsh}, Schur steps {engine.steps}, Schur solves {engine.solves}, pivot codes {engine.pivot_codes:#06x}, "
                f"{len(words)} symbols, decision errors {errors} (components, floored codes left out), soft SNR {snr:.1f} dB, "
                f"largest soft {largest}, program {sum(engine.cycles.values())} cycles, "
                f"estimated bench_slot_cycles {cycles}")
            self.last_engine = engine
            self.last_symbols = symbols
            self.last_words = words
            self.last_largest = largest
            self.last_errors = errors
            if decided:
                self.sent.append((number, setup["code_mask"], setup["mod_mask"], symbols))
        self.slot_index += 1
        return engine

    def write(self, extra=()):
        if step_cap != prog.STEP_CAP:
            print(f"  {self.name}: nothing written, since the step cap {step_cap} is not the design's {prog.STEP_CAP}")
            return
        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)
        files = {"setup.txt": self.setup, "smp.txt": self.samples, "est.txt": self.estimates, "sym.txt": self.symbols}
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        d = self.detector
        registers = [f"PIVOT_CODES {d.pivot_codes:#06x}", f"LAST_SLOT {(d.last_slot or 0) | 0x100:#05x}",
                     f"STATUS {d.status:#04x}", f"DROP_COUNT {d.drop_count}"]
        lines = [f"Case {self.name}", "", self.text, "", f"Generator seed {self.seed}.", "", "Slots:"]
        lines += ["  " + note for note in self.notes]
        lines += ["", "Registers after the last slot: " + ", ".join(registers) + "."]
        lines += list(extra)
        lines += ["", "A line 'after k' in setup.txt means: issue the writes below it once the trailer of slot k (0-based,",
                  "in file order) has been received and before the estimate header of slot k+1 is sent."]
        with open(os.path.join(folder, "info.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        if self.sent:
            self.write_sent(folder)
        print(f"  wrote {folder}: {len(self.samples)} sample words, {len(self.estimates)} estimate words, "
              f"{len(self.symbols)} output words")

    def write_sent(self, folder):
        """Symbols sent in the slots whose decisions must equal them, for the testbench's own slicer."""
        lines = [f"# Symbols sent in case {self.name}, written by model/gen_cases.py. Every slot listed here must be",
                 "# decided without error. A slot line gives the slot number and the 16QAM mask in hexadecimal. Each",
                 "# line below it gives one symbol of an active code: field (1 or 2), block, code, in-phase level and",
                 "# quadrature level."]
        for number, code_mask, mod_mask, symbols in self.sent:
            lines.append(f"slot {number & 0xFF:02x} mod_mask {mod_mask:04x}")
            for field in range(2):
                for block in range(22):
                    for code in range(16):
                        if (code_mask >> code) & 1:
                            symbol = symbols[field, block, code]
                            lines.append(f"{field + 1} {block} {code} {int(symbol.real)} {int(symbol.imag)}")
        with open(os.path.join(folder, "sent.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def base_setup(code_mask, mod_mask, noise, first_slot, scramble=SCRAMBLE):
    return dict(code_mask=code_mask, mod_mask=mod_mask, noise=noise, scramble=scramble, first_slot=first_slot)


def case_workload():
    case = Case("workload", 101, "Three back-to-back full-load slots: 16 codes, QPSK and 16QAM mixed, two antennas, "
                "two users with random multipath channels (codes 0-7 and 8-15), modest noise. The largest "
                "estimated bench_slot_cycles below is the model's figure for the sustained workload.")
    case.commit(base_setup(0xFFFF, 0xA5C3, 48, 0x40))
    for number in (0x40, 0x41, 0x42):
        case.slot(number, two_user_channel(case.rng), 0xFFFF, 0xA5C3, 2.0)
    case.write([f"Largest estimated bench_slot_cycles: {max(case.cycles)}."])
    return case


def case_light():
    case = Case("light", 202, "Three slots with light code masks 0x0001, 0x00FF and 0x5555, one set-up each. Masked "
                "codes send estimate words that the builder ignores, and give no symbol words.")
    masks = ((0x0001, 0x0001), (0x00FF, 0x000F), (0x5555, 0x1111))
    for index, (mask, qam) in enumerate(masks):
        case.commit(base_setup(mask, qam, 32, 0x10 + index), after=None if index == 0 else index - 1)
        channel = np.broadcast_to(random_channel(case.rng, 3.0), (16, 2, 16)).copy()
        case.slot(0x10 + index, channel, mask, qam, 1.0)
    case.write()
    return case


def case_twopath():
    case = Case("twopath", 303, "Noise-free 16QAM on the two-path channel of the design review (taps 0 and 15 equal, "
                "the same on both antennas), scrambling code 0 so that code 0 is the all-ones code. Slots 0 and 1 "
                "carry code 0 alone, the review's example; slot 2 carries all 16 codes on the same channel.")
    channel = ref.named_channels("twopath")
    case.commit(base_setup(0x0001, 0xFFFF, 16, 0x80, scramble=0))
    case.slot(0x80, channel, 0x0001, 0xFFFF, 0.0, scramble=0, label="code 0 alone", decided=True)
    case.slot(0x81, channel, 0x0001, 0xFFFF, 0.0, scramble=0, label="code 0 alone", decided=True)
    case.commit(base_setup(0xFFFF, 0xFFFF, 16, 0x82, scramble=0), after=1)
    case.slot(0x82, channel, 0xFFFF, 0xFFFF, 0.0, scramble=0, label="16 codes", decided=True)
    case.write(["", "Decisions must equal the symbols sent. Three Schur steps are the fewest that decide slot 2 "
                "without error."])
    return case


def case_midamble():
    case = Case("midamble", 404, "Midamble removal (review R2). Slot 0 carries all-zero data and a midamble whose chip "
                "values are integers, so the estimate set's contributions cancel it exactly. The first decided block "
                "of each field (block 21) then gives soft outputs of exactly 0. The slicer has no zero symbol, so "
                "it decides +1 or -1 there and the feedback of that decision reaches the other blocks, whose soft "
                "outputs are therefore not 0; the expected words hold them. Slot 1 carries random 16QAM data, no "
                "noise and a strong midamble on a dispersive channel: every decision must be right, including "
                "block 21 of field 1 and block 0 of field 2.")
    case.commit(base_setup(0xFFFF, 0xFFFF, 16, 0x05))
    zero = np.zeros((2, 22, 16), complex)
    channel = two_user_channel(case.rng)
    case.slot(0x05, channel, 0xFFFF, 0xFFFF, 0.0, symbols=zero, exact_midamble=True, label="zero data")
    first = [w for w in case.last_words if ((w >> 22) & 31) == 21]
    worst_first = max(max(abs((((w >> 11) & 0x7FF) ^ 0x400) - 0x400), abs(((w & 0x7FF) ^ 0x400) - 0x400))
                      for w in first)
    case.notes[-1] = case.notes[-1].split(": code mask")[0] + f": largest soft output in block 21 of either field " \
        f"{worst_first} LSB (must be 0)"
    case.slot(0x06, channel, 0xFFFF, 0xFFFF, 0.0, label="16QAM data", compare=True, decided=True)
    with_errors, with_snr = edge_blocks(case.last_words, case.last_symbols, 0xFFFF, 0xFFFF)
    bare_errors, bare_snr = case.compare
    case.write(["", f"Edge blocks of slot 1 (block 21 of field 1, block 0 of field 2): {with_errors} decision errors, "
                f"soft SNR {with_snr:.1f} dB. With the midamble contributions set to zero in the estimate set (not part "
                f"of the files) the same blocks give {bare_errors} errors and {bare_snr:.1f} dB."])
    return case


def case_pivots():
    case = Case("pivots", 505, "Pivot floor cases of review R5, one per slot: a zero channel on code 3, a pair 30 dB "
                "apart (code 6 is 30 dB below code 5), and a pair of codes (9, 10) whose estimated taps are 40 times "
                "too strong, so that the builder clips their responses and every other code falls far below them "
                "after normalization. Codes 9 and 10 send no data in that slot. Decisions of floored codes are not "
                "meaningful and are left out of the error counts.")
    case.commit(base_setup(0xFFFF, 0x0000, 16, 0x20))
    channel = np.broadcast_to(random_channel(case.rng, 3.0), (16, 2, 16)).copy()
    zero = channel.copy()
    zero[3] = 0
    case.slot(0x20, zero, 0xFFFF, 0x0000, 0.0, label="zero channel on code 3")
    near_far = channel.copy()
    near_far[6] = near_far[5] * 10 ** (-30 / 20)
    case.slot(0x21, near_far, 0xFFFF, 0x0000, 0.0, label="code 6 30 dB below code 5")
    scale = np.ones(16)
    scale[9] = scale[10] = 40.0
    case.slot(0x22, channel, 0xF9FF, 0x0000, 0.0, label="codes 9 and 10 clip in the builder", estimate_scale=scale)
    case.write(["", "Trailer status bit 3 marks each slot with a floored pivot; PIVOT_CODES holds the last slot's "
                "codes."])
    return case


def case_setups():
    case = Case("setups", 606, "Set-up selection by FIRST_SLOT. Set A (mask 0x0F0F) applies from slot 0x30. After "
                "the trailer of slot 0 a second set B (mask 0xF0F0) is committed with FIRST_SLOT 0x32: it stays "
                "pending for slot 0x31, which keeps set A, and becomes current at slot 0x32.")
    case.commit(base_setup(0x0F0F, 0x0303, 32, 0x30))
    for number, mask, qam in ((0x30, 0x0F0F, 0x0303), (0x31, 0x0F0F, 0x0303), (0x32, 0xF0F0, 0x3030)):
        if number == 0x31:
            case.commit(base_setup(0xF0F0, 0x3030, 32, 0x32), after=0)
        channel = np.broadcast_to(random_channel(case.rng, 2.5), (16, 2, 16)).copy()
        case.slot(number, channel, mask, qam, 1.0)
    case.write()
    return case


def take_option(names, flag):
    """Remove an option and its value from the arguments, and return the value or None."""
    if flag not in names:
        return None
    at = names.index(flag)
    if at + 1 == len(names):
        raise SystemExit(f"{flag} needs a value")
    value = names[at + 1]
    del names[at:at + 2]
    return value


def main():
    global step_cap, CASES_DIR
    builders = (case_workload, case_light, case_twopath, case_midamble, case_pivots, case_setups)
    names = sys.argv[1:]

    # Take a step cap other than the design's, for a study that writes no case files
    steps = take_option(names, "--steps")
    if steps is not None:
        step_cap = int(steps)

    # Write the case folders under another folder than tests/cases
    CASES_DIR = take_option(names, "--out") or CASES_DIR
    only = set(names)
    for build in builders:
        name = build.__name__[len("case_"):]
        if only and name not in only:
            continue
        print(f"case {name}")
        case = build()
        for note in case.notes:
            print("    " + note)
        if step_cap != prog.STEP_CAP and getattr(case, "last_engine", None) is not None:
            cycles = case.last_engine.cycles
            schur = {op: count for op, count in cycles.items() if op.startswith(("chol", "solve"))}
            print("    Schur cycles of the last slot: " + ", ".join(f"{op} {count}" for op, count in schur.items())
                  + f", {sum(schur.values())} in all")


if __name__ == "__main__":
    main()
