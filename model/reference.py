# Floating-point detector reference

import numpy as np

CODES = 16
TAPS = 16
BLOCKS = 22
FIELD_CHIPS = 352
SLOT_CHIPS = 864
FIELD_START = (0, 496)
MIDAMBLE_START = 352
MIDAMBLE_CHIPS = 144


def spreading_codes(scramble):
    codes = np.zeros((CODES, 16), complex)
    for k in range(CODES):
        for q in range(16):
            sign = -1 if bin(k & q).count("1") & 1 else 1
            codes[k, q] = sign * 1j ** ((scramble >> (2 * q)) & 3)
    return codes


def responses(channel, codes, mask):
    """Combined responses b[k, a, c] for c = 0..31 (c = 31 is zero)."""
    b = np.zeros((CODES, 2, 32), complex)
    for k in range(CODES):
        if not (mask >> k) & 1:
            continue
        for a in range(2):
            b[k, a, :31] = np.convolve(codes[k], channel[k, a])
    return b


def block_matrix(b):
    """A[t, k] with t = 32a + c."""
    return b.transpose(1, 2, 0).reshape(64, CODES)


def correlation(b, noise=0.0, mask=0xFFFF):
    a_mat = block_matrix(b)
    r0 = a_mat.conj().T @ a_mat
    upper = b[:, :, 16:31]
    lower = b[:, :, 0:15]
    r1 = np.einsum("iac,jac->ij", upper.conj(), lower)
    for k in range(CODES):
        r0[k, k] += noise if (mask >> k) & 1 else 1.0
    return r0, r1


def schur_steps(r0, r1, steps):
    """Square-root block Schur recursion, returning (G, F) after every step."""
    history = []
    f = np.zeros_like(r1)
    for _ in range(steps):
        d = r0 - f.conj().T @ f
        g = np.linalg.cholesky(d).conj().T
        f = np.linalg.solve(g.conj().T, r1)
        history.append((g, f))
    return history


def steps_to_converge(r0, r1, tolerance=2.0 ** -12, cap=30):
    """First step s at which max |INV_i(s) - INV_i(s-1)| / INV_i(s) is below tolerance."""
    f = np.zeros_like(r1)
    previous = None
    for step in range(cap):
        d = r0 - f.conj().T @ f
        g = np.linalg.cholesky(d).conj().T
        f = np.linalg.solve(g.conj().T, r1)
        inv = 1.0 / np.real(np.diag(g))
        if previous is not None and np.max(np.abs(inv - previous) / inv) < tolerance:
            return step
        previous = inv
    return cap


def transmit(b, symbols, midamble_contrib, noise_std, rng):
    """Chips of both antennas for one slot: e[chip, a]."""
    e = np.zeros((SLOT_CHIPS + 32, 2), complex)
    for field in range(2):
        start = FIELD_START[field]
        for n in range(BLOCKS):
            chip = start + 16 * n
            e[chip:chip + 32, :] += np.einsum("k,kac->ca", symbols[field, n], b)
    e[MIDAMBLE_START:MIDAMBLE_START + 160, :] += midamble_contrib
    e = e[:SLOT_CHIPS]
    if noise_std > 0:
        e += noise_std * (rng.standard_normal(e.shape) + 1j * rng.standard_normal(e.shape)) / np.sqrt(2)
    return e


def midamble_signal(channel, rng, gain=1.0):
    """Midamble chips through code 0's channel: 160 chips from chip 352 per antenna."""
    chips = gain * (rng.integers(0, 2, MIDAMBLE_CHIPS) * 2 - 1) * 1j ** rng.integers(0, 4, MIDAMBLE_CHIPS)
    out = np.zeros((160, 2), complex)
    for a in range(2):
        out[:MIDAMBLE_CHIPS + TAPS - 1, a] = np.convolve(chips, channel[0, a])
    return out


def slice_symbols(x, qam):
    re = np.real(x)
    im = np.imag(x)
    if qam:
        def level(v):
            return np.where(v >= 2, 3, np.where(v >= 0, 1, np.where(v >= -2, -1, -3)))
        return level(re) + 1j * level(im)
    return np.where(re >= 0, 1, -1) + 1j * np.where(im >= 0, 1, -1)


def slicer(y, qam_mask, mask):
    d = np.zeros(CODES, complex)
    for k in range(CODES):
        if (mask >> k) & 1:
            d[k] = slice_symbols(y[k], (qam_mask >> k) & 1)
    return d


def field_samples(e, field):
    """e_n[t] for n = 0..21, t = 32a + c (c = 31 unused)."""
    start = FIELD_START[field]
    out = np.zeros((BLOCKS, 64), complex)
    padded = np.vstack([e, np.zeros((32, 2))])
    for n in range(BLOCKS):
        chip = start + 16 * n
        for a in range(2):
            out[n, 32 * a:32 * a + 31] = padded[chip:chip + 31, a]
    return out


def samples_lead(e, midamble_contrib, field):
    """Chips 0..14 of a field per antenna, as seen by the virtual block before block 0."""
    start = FIELD_START[field]
    lead = e[start:start + 15, :].T.copy()
    if field == 1:
        lead -= midamble_contrib[144:159, :].T
    return lead


def remove_midamble(samples, midamble_contrib, field):
    """Subtract the known midamble contribution from the field's edge block."""
    samples = samples.copy()
    for a in range(2):
        if field == 0:
            samples[21, 32 * a + 16:32 * a + 31] -= midamble_contrib[0:15, a]
        else:
            samples[0, 32 * a:32 * a + 15] -= midamble_contrib[144:159, a]
    return samples


def steady_detector(b, r0, r1, steps, e, midamble_contrib, qam_mask, mask, lead_in=True):
    """Whitening with the S-step factor, then reverse-order decisions."""
    g, f = schur_steps(r0, r1, steps)[-1]
    h = np.linalg.inv(g)
    a_mat = block_matrix(b)
    q = a_mat @ h
    p = f @ h
    fb = h @ f
    out = []
    for field in range(2):
        samples = remove_midamble(field_samples(e, field), midamble_contrib, field)
        z = np.zeros((BLOCKS, CODES), complex)
        previous = np.zeros(CODES, complex)
        if lead_in:
            lead = samples_lead(e, midamble_contrib, field)
            previous = q[16:31].conj().T @ lead[0] + q[48:63].conj().T @ lead[1]
        for n in range(BLOCKS):
            z[n] = q.conj().T @ samples[n] - p.conj().T @ previous
            previous = z[n]
        v = z @ h.T
        decisions = np.zeros((BLOCKS, CODES), complex)
        soft = np.zeros((BLOCKS, CODES), complex)
        later = np.zeros(CODES, complex)
        for n in reversed(range(BLOCKS)):
            soft[n] = v[n] - fb @ later
            decisions[n] = slicer(soft[n], qam_mask, mask)
            later = decisions[n]
        out.append((soft, decisions))
    return out


def exact_detector(b, r0, r1, e, midamble_contrib, qam_mask, mask):
    """Block DFE on the exact finite Cholesky factor of each field."""
    a_mat = block_matrix(b)
    size = BLOCKS * CODES
    t = np.zeros((size, size), complex)
    for n in range(BLOCKS):
        t[16 * n:16 * n + 16, 16 * n:16 * n + 16] = r0
        if n + 1 < BLOCKS:
            t[16 * n:16 * n + 16, 16 * n + 16:16 * n + 32] = r1
            t[16 * n + 16:16 * n + 32, 16 * n:16 * n + 16] = r1.conj().T
    g = np.linalg.cholesky(t).conj().T
    out = []
    for field in range(2):
        samples = remove_midamble(field_samples(e, field), midamble_contrib, field)
        matched = (samples @ a_mat.conj()).reshape(size)
        z = np.linalg.solve(g.conj().T, matched)
        decisions = np.zeros((BLOCKS, CODES), complex)
        soft = np.zeros((BLOCKS, CODES), complex)
        later = np.zeros(CODES, complex)
        for n in reversed(range(BLOCKS)):
            rows = slice(16 * n, 16 * n + 16)
            rhs = z[rows].copy()
            if n + 1 < BLOCKS:
                rhs -= g[rows, 16 * n + 16:16 * n + 32] @ later
            soft[n] = np.linalg.solve(g[rows, rows], rhs)
            decisions[n] = slicer(soft[n], qam_mask, mask)
            later = decisions[n]
        out.append((soft, decisions))
    return out


def named_channels(name, rng=None):
    """Channel h[k, a, l], the same for every code."""
    h = np.zeros((2, TAPS), complex)
    if name == "single":
        h[0, 0] = 1.0
        h[1, 0] = np.exp(0.7j)
    elif name == "twopath":
        h[:, 0] = 1.0
        h[:, 15] = 1.0
    elif name == "twopath_div":
        h[0, 0] = h[0, 15] = 1.0
        h[1, 0] = 1.0
        h[1, 15] = -1.0
    elif name == "exp":
        rng = rng or np.random.default_rng(11)
        power = np.exp(-np.arange(TAPS) / 3.0)
        h = np.sqrt(power / 2) * (rng.standard_normal((2, TAPS)) + 1j * rng.standard_normal((2, TAPS)))
    elif name == "uniform":
        rng = rng or np.random.default_rng(12)
        h = (rng.standard_normal((2, TAPS)) + 1j * rng.standard_normal((2, TAPS))) / np.sqrt(2 * TAPS)
    elif name == "vehicular":
        rng = rng or np.random.default_rng(13)
        for tap, db in zip((0, 2, 5, 9, 13), (0, -1, -9, -10, -15)):
            h[:, tap] = 10 ** (db / 20) * (rng.standard_normal(2) + 1j * rng.standard_normal(2)) / np.sqrt(2)
    else:
        raise ValueError(name)
    h /= np.sqrt(np.sum(np.abs(h) ** 2) / 2)
    return np.broadcast_to(h, (CODES, 2, TAPS)).copy()


CHANNEL_SET = ("single", "twopath", "twopath_div", "exp", "uniform", "vehicular")
