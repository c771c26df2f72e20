#!/usr/bin/env python3
# Detector quality, convergence and cycle report

import os
import sys

# Keep numpy to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc  # noqa: E402
import jd_model as jm  # noqa: E402
import jd_program as prog  # noqa: E402
import jd_signal as sig  # noqa: E402
import reference as ref  # noqa: E402
from jd_engine import Engine, Memory, unpack_word  # noqa: E402

NOISE_REG = 16
CHANNELS = ("single", "twopath", "twopath_div", "exp", "uniform", "vehicular")


def float_quality(name, mask, qam, scramble, steps, lead_in, seed=7):
    """Symbol errors and soft SNR of the floating-point detector, noise-free."""
    rng = np.random.default_rng(seed)
    channel = sig.agc_channel(ref.named_channels(name), mask, qam)
    made = sig.make_slot(rng, channel, mask, qam, 0.0, scramble=scramble)
    r0, r1 = ref.correlation(made["b"], noise=1e-3, mask=mask)
    mid = np.zeros((160, 2), complex)
    mid[0:16] = made["midamble"][0]
    mid[144:160] = made["midamble"][1]
    if steps is None:
        out = ref.exact_detector(made["b"], r0, r1, made["samples"], mid, qam, mask)
    else:
        out = ref.steady_detector(made["b"], r0, r1, steps, made["samples"], mid, qam, mask, lead_in)
    errors = sum(int(np.sum(out[f][1].real != made["symbols"][f].real) + np.sum(out[f][1].imag != made["symbols"][f].imag))
                 for f in range(2))
    sent = made["symbols"]
    soft = np.array([out[0][0], out[1][0]])
    keep = np.abs(sent) > 0
    snr = 10 * np.log10(np.sum(np.abs(sent[keep]) ** 2) / np.sum(np.abs(soft[keep] - sent[keep]) ** 2))
    return errors, snr


def fixed_quality(name, mask, qam, scramble, step_cap, seed=7):
    rng = np.random.default_rng(seed)
    channel = sig.agc_channel(ref.named_channels(name), mask, qam)
    made = sig.make_slot(rng, channel, mask, qam, 0.0, scramble=scramble)
    est = sig.estimate_words(1, made["taps"], made["contrib"])
    setup = gc.base_setup(mask, qam, NOISE_REG, 1, scramble)
    words, engine, _ = jm.detect_slot(made["chips"], est, setup, step_cap)
    errors, snr, _ = gc.decision_errors(words, made["symbols"], qam)
    return errors, snr


def convergence(name, loading, mask=0xFFFF, scramble=gc.SCRAMBLE):
    codes = ref.spreading_codes(scramble)
    b = ref.responses(ref.named_channels(name), codes, mask)
    r0, r1 = ref.correlation(b, mask=mask)
    scale = 2 ** 13.5 / np.max(np.real(np.diag(r0)))
    for k in range(16):
        if not (mask >> k) & 1:
            r0[k, k] = 8192 / scale
    return ref.steps_to_converge(r0 * scale + loading * np.eye(16), r1 * scale)


def schur_step_check():
    """Fixed-point steps 0 and 1 against a double-precision block Cholesky of the same R0, R1."""
    rng = np.random.default_rng(9)
    channel = sig.agc_channel(ref.named_channels("uniform"), 0xFFFF, 0xFF00)
    made = sig.make_slot(rng, channel, 0xFFFF, 0xFF00, 0.0, scramble=gc.SCRAMBLE)
    est = sig.estimate_words(1, made["taps"], made["contrib"])
    memory = Memory()
    nsh = jm.load_slot(memory, made["chips"], est, 0xFFFF, gc.SCRAMBLE)
    engine = Engine(memory, 0xFFFF, NOISE_REG)
    engine.nsh = nsh
    for op in prog.setup_ops():
        engine.run(op)

    def pair(x, y, base):
        bank_x, bank_y = prog.REGIONS[x].bank, prog.REGIONS[y].bank
        out = np.zeros((16, 16), complex)
        for r in range(16):
            for g in range(4):
                values = unpack_word(memory.words[bank_x][base + 4 * r + g]) + \
                    unpack_word(memory.words[bank_y][base + 4 * r + g])
                for lane, value in enumerate(values):
                    out[r, 4 * g + lane] = complex(*value)
        return out

    r0 = np.triu(pair("r0_x", "r0_y", 0))
    r0 = r0 + np.triu(r0, 1).conj().T
    r1 = pair("r1_x", "r1_y", 64)
    size = 2 * 16
    t = np.zeros((size, size), complex)
    t[:16, :16] = r0
    t[16:, 16:] = r0
    t[:16, 16:] = r1
    t[16:, :16] = r1.conj().T
    exact = np.linalg.cholesky(t).conj().T
    results = []
    for step in range(2):
        chol, solve = prog.schur_step(step)
        engine.run(chol)
        engine.run(solve)
        g = pair("g_x", "g_y", 0) / 128
        f = pair("f_x", "f_y", 64) / 128
        g_exact = exact[16 * step:16 * step + 16, 16 * step:16 * step + 16]
        scale = np.max(np.abs(g_exact))
        g_error = np.max(np.abs(g - g_exact)) / scale
        if step == 0:
            f_exact = exact[:16, 16:]
            f_error = np.max(np.abs(f - f_exact)) / scale
        else:
            f_error = None
        results.append((step, g_error, f_error))
    return results


def main():
    print("Steps to convergence (max relative INV change below 2^-12), full load, max diagonal 2^13.5")
    print(f"    {'channel':12s} " + " ".join(f"NOISE {loading:>4}" for loading in (1, 16, 64, 256)))
    for name in CHANNELS:
        print(f"    {name:12s} " + " ".join(f"{convergence(name, loading):>10}" for loading in (1, 16, 64, 256)))
    print("    twopath code 0 alone " + " ".join(f"{convergence('twopath', loading, 0x0001, 0):>10}"
                                              for loading in (1, 16, 64, 256)))

    print("Floating point, noise-free 16 codes (8 QPSK, 8 16QAM): decision errors (components) / soft SNR dB")
    print(f"    {'channel':12s} {'exact':>12} " + " ".join(f"{'S=%d' % s:>12}" for s in (1, 2, 3, 4, 7))
          + f" {'S=2 no lead':>14} {'S=7 no lead':>13}")
    for name in CHANNELS:
        row = [float_quality(name, 0xFFFF, 0xFF00, gc.SCRAMBLE, None, True)]
        row += [float_quality(name, 0xFFFF, 0xFF00, gc.SCRAMBLE, s, True) for s in (1, 2, 3, 4, 7)]
        row += [float_quality(name, 0xFFFF, 0xFF00, gc.SCRAMBLE, s, False) for s in (2, 7)]
        print(f"    {name:12s} " + " ".join(f"{e:4d}/{snr:6.1f}  " for e, snr in row))

    print("Fixed point, noise-free, NOISE 16: decision errors (components) / soft SNR dB")
    print(f"    {'channel':12s} " + " ".join(f"{'S=%d' % s:>12}" for s in (1, 2, 3)))
    settings = [(name, 0xFFFF, 0xFF00, gc.SCRAMBLE) for name in CHANNELS]
    settings.append(("twopath", 0x0001, 0x0001, 0))
    for name, mask, qam, scramble in settings:
        row = [fixed_quality(name, mask, qam, scramble, s) for s in (1, 2, 3)]
        label = name if mask == 0xFFFF else f"{name} code 0"
        print(f"    {label:16s} " + " ".join(f"{e:4d}/{snr:6.1f}  " for e, snr in row))

    print("One Schur step against a double-precision block Cholesky (uniform channel)")
    for step, g_error, f_error in schur_step_check():
        text = f"    step {step}: max |G - G_exact| / max |G_exact| = {g_error:.2e}"
        if f_error is not None:
            text += f", F: {f_error:.2e}"
        print(text)

    print("Cycles of a full-load slot (workload slot 0)")
    rng = np.random.default_rng(101)
    channel = sig.agc_channel(gc.two_user_channel(rng), 0xFFFF, 0xA5C3)
    made = sig.make_slot(rng, channel, 0xFFFF, 0xA5C3, 2.0, scramble=gc.SCRAMBLE)
    est = sig.estimate_words(0x40, made["taps"], made["contrib"])
    _, engine, _ = jm.detect_slot(made["chips"], est, gc.base_setup(0xFFFF, 0xA5C3, 48, 0x40))
    for name, cycles in engine.cycles.items():
        print(f"    {name:10s} {cycles:6d}")
    print(f"    {'program':10s} {sum(engine.cycles.values()):6d}")
    print(f"bench_slot_cycles estimate {gc.bench_cycles(engine, 0xFFFF)}")


if __name__ == "__main__":
    main()
