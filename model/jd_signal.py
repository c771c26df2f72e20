# Test signal generator

import numpy as np

import reference as ref
from jd_engine import pack_word

AGC_RMS = 24.0
TAP_UNIT = 256


def symbols_for(rng, code_mask, mod_mask, zero=False):
    """Symbols d[field, block, code] as complex integers."""
    out = np.zeros((2, 22, 16), complex)
    if zero:
        return out
    for k in range(16):
        if not (code_mask >> k) & 1:
            continue
        levels = np.array([-3, -1, 1, 3]) if (mod_mask >> k) & 1 else np.array([-1, 1])
        out[:, :, k] = rng.choice(levels, (2, 22)) + 1j * rng.choice(levels, (2, 22))
    return out


def agc_channel(channel, code_mask, mod_mask, rms=AGC_RMS):
    """Scale h[k, a, l] so that the received rms per component is about rms sample units."""
    power = 0.0
    for k in range(16):
        if (code_mask >> k) & 1:
            symbol_power = 10.0 if (mod_mask >> k) & 1 else 2.0
            power += symbol_power * np.sum(np.abs(channel[k]) ** 2) / 2
    return channel * (rms * np.sqrt(2) / np.sqrt(power)) if power > 0 else channel


def quantize_taps(channel):
    return np.round(channel.real * TAP_UNIT) + 1j * np.round(channel.imag * TAP_UNIT)


def estimate_words(slot, taps, midamble_contrib):
    """Estimate set: header, taps of 16 codes x 2 antennas, midamble contributions."""
    words = [slot & 0xFF]
    for k in range(16):
        for a in range(2):
            for p in range(8):
                t0, t1 = taps[k, a, 2 * p], taps[k, a, 2 * p + 1]
                words.append(pack_word((int(t0.real), int(t0.imag)), (int(t1.real), int(t1.imag))))
    for region in range(2):
        for a in range(2):
            values = midamble_contrib[region, a]
            for pair in range(8):
                v0, v1 = values[2 * pair], values[2 * pair + 1]
                words.append(pack_word((int(v0.real), int(v0.imag)), (int(v1.real), int(v1.imag))))
    return words


def make_slot(rng, channel, code_mask, mod_mask, noise_rms, symbols=None, midamble=True, scramble=0,
              exact_midamble=False, estimate=None):
    """Chip words, estimate taps and midamble values of one slot, from a channel in sample units."""
    taps = quantize_taps(channel)
    h_used = taps / TAP_UNIT
    if estimate is not None:
        taps = quantize_taps(estimate)
    codes = ref.spreading_codes(scramble)
    b = ref.responses(h_used, codes, code_mask)
    if symbols is None:
        symbols = symbols_for(rng, code_mask, mod_mask)
    if midamble:
        # Midamble at the power of all data codes together
        power = sum((10.0 if (mod_mask >> k) & 1 else 2.0) for k in range(16) if (code_mask >> k) & 1)
        mid = ref.midamble_signal(h_used, rng, np.sqrt(power / 2))
        if exact_midamble:
            mid = np.round(mid.real) + 1j * np.round(mid.imag)
    else:
        mid = np.zeros((160, 2), complex)
    e = ref.transmit(b, symbols, mid, 0.0, rng)
    if noise_rms > 0:
        e = e + noise_rms * (rng.standard_normal(e.shape) + 1j * rng.standard_normal(e.shape))
    re = np.clip(np.round(e.real), -128, 127).astype(int)
    im = np.clip(np.round(e.imag), -128, 127).astype(int)
    re, im = re.tolist(), im.tolist()
    chips = [((re[c][0] & 0xFF) | ((im[c][0] & 0xFF) << 8) | ((re[c][1] & 0xFF) << 16) | ((im[c][1] & 0xFF) << 24))
             for c in range(864)]
    contrib = np.zeros((2, 2, 16), complex)
    for a in range(2):
        contrib[0, a, :15] = mid[0:15, a]
        contrib[1, a, :15] = mid[144:159, a]
    contrib_q = np.round(contrib.real * TAP_UNIT) + 1j * np.round(contrib.imag * TAP_UNIT)
    clipped = int(np.sum(np.abs(e.real) > 127.5) + np.sum(np.abs(e.imag) > 127.5))
    return {
        "chips": chips, "taps": taps, "contrib": contrib_q, "symbols": symbols, "h": h_used,
        "b": b, "samples": np.array(re) + 1j * np.array(im), "midamble": contrib_q.transpose(0, 2, 1) / TAP_UNIT, "clipped": clipped,
    }
