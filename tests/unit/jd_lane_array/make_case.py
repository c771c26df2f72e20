#!/usr/bin/env python3
"""Lane array cases from the model"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jd_engine  # noqa: E402
import jd_model  # noqa: E402
import jd_program as prog  # noqa: E402
import jd_signal  # noqa: E402
import reference  # noqa: E402

BANK_PORT = {prog.SMP: None, **prog.BANK_NUMBER}

# Slots of the unit test: name, code mask, 16QAM mask, channel, noise rms, loading, seed
CASES = {
    "full": (0xFFFF, 0x00F0, "random", 2.0, 40, 21),
    "light": (0x5555, 0x0005, "vehicular", 1.0, 40, 22),
    "pivots": (0x00FF, 0x0000, "weak", 0.0, 0, 23),
}


def channels(kind, rng):
    if kind == "random":
        power = np.exp(-np.arange(16) / 4.0)
        h = np.sqrt(power / 2) * (rng.standard_normal((16, 2, 16)) + 1j * rng.standard_normal((16, 2, 16)))
        return h / np.sqrt(np.mean(np.sum(np.abs(h) ** 2, axis=2)))
    if kind == "weak":
        h = reference.named_channels("single")
        h[0] *= 0.0
        h[3] *= 0.02
        return h
    return reference.named_channels(kind)


class Recorder:
    """Collects the final value of every word that each op writes, and the banks that it reads."""

    def __init__(self):
        self.ops = []

    def begin(self, name):
        self.ops.append([name, {}, 0, 0])

    def write(self, bank, address, word):
        if self.ops:
            self.ops[-1][1][(bank, address)] = word

    def read(self, bank):
        if self.ops:
            self.ops[-1][3] |= 1 << bank


def make(name, out, smp_buf):
    code_mask, mod_mask, kind, noise_rms, loading, seed = CASES[name]
    rng = np.random.default_rng(seed)
    h = channels(kind, rng)
    h = jd_signal.agc_channel(h, code_mask, mod_mask)
    slot = jd_signal.make_slot(rng, h, code_mask, mod_mask, noise_rms)
    est = jd_signal.estimate_words(7, slot["taps"], slot["contrib"])
    memory = jd_engine.Memory()
    nsh = jd_model.load_slot(memory, slot["chips"], est, code_mask, 0)
    port = dict(BANK_PORT)
    port[prog.SMP] = smp_buf

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "init.txt"), "w") as f:
        for bank, words in memory.words.items():
            for address, word in enumerate(words):
                if memory.valid[bank][address]:
                    f.write(f"{port[bank]:x} {address:03x} {word:016x}\n")

    recorder = Recorder()
    plain_write = memory.write

    def write(bank, address, word, *extra):
        recorder.write(port[bank], address, word & 0xFFFFFFFFFFFFFFFF)
        plain_write(bank, address, word, *extra)

    memory.write = write
    plain_read = memory.read

    def read(bank, address, *extra):
        recorder.read(port[bank])
        return plain_read(bank, address, *extra)

    memory.read = read
    plain_run = jd_engine.Engine.run

    def run(engine, op):
        recorder.begin(op.name)
        cycles = plain_run(engine, op)
        recorder.ops[-1][2] = cycles
        return cycles

    jd_engine.Engine.run = run
    engine = jd_model.run_program(memory, code_mask, loading, nsh)
    jd_engine.Engine.run = plain_run

    total = 0
    with open(os.path.join(out, "expect.txt"), "w") as f:
        for op_name, writes, cycles, reads in recorder.ops:
            f.write(f"op {op_name} {cycles} {len(writes)} {reads:03x}\n")
            for (bank, address), word in sorted(writes.items()):
                f.write(f"{bank:x} {address:03x} {word:016x}\n")
            total += cycles
    with open(os.path.join(out, "setup.txt"), "w") as f:
        f.write(f"{code_mask:04x} {loading & 0xFFFF:04x} {smp_buf:x}\n")
        f.write(f"{engine.nsh:x} {engine.pivot_codes:04x} {engine.steps:x}\n")
    print(f"make_case: {name}: {len(recorder.ops)} ops, model estimate {total} cycles, NSH {engine.nsh}, "
          f"pivots {engine.pivot_codes:04x}, steps {engine.steps}, written to {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    parser.add_argument("--smp-buf", type=int, default=1)
    args = parser.parse_args()
    make(args.case, args.out, args.smp_buf)


if __name__ == "__main__":
    main()
