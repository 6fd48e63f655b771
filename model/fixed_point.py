"""Fixed-point arithmetic of the synchronizer."""

import numpy as np

N = 2048
STAGES = 11


def rnd(x, s):
    """Round half up by s bits (integer or int64 array)."""
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def count_beyond(x, n, tally, key):
    """Add the number of values outside n bits to tally[key]."""
    if tally is None:
        return
    x = np.asarray(x)
    beyond = np.count_nonzero((x < -(1 << (n - 1))) | (x > (1 << (n - 1)) - 1))
    tally[key] = tally.get(key, 0) + int(beyond)


def sat(x, n, tally=None, key=None):
    count_beyond(x, n, tally, key)
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def wrap(x, n):
    """Two's complement value of the low n bits."""
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def bitrev11(f):
    out = np.zeros_like(np.asarray(f))
    f = np.asarray(f)
    for bit in range(STAGES):
        out |= ((f >> bit) & 1) << (STAGES - 1 - bit)
    return out


# build the quarter-wave table
QUARTER = np.array([int(np.floor(32767 * np.cos(np.pi * k / 1024) + 0.5)) for k in range(513)],
                   dtype=np.int64)


def cos_sin(a):
    """C(a) and S(a) for 11-bit indices, by quadrant folding."""
    a = np.asarray(a, dtype=np.int64) & 2047
    u = a >> 9
    r = a & 511
    qr = QUARTER[r]
    qc = QUARTER[512 - r]
    c = np.select([u == 0, u == 1, u == 2], [qr, -qc, -qr], qc)
    s = np.select([u == 0, u == 1, u == 2], [qc, qr, -qc], -qr)
    return c, s


def forward(re, im, tally=None):
    """Forward transform: natural order in, bin f at index bitrev11(f) out."""
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    for s in range(STAGES):
        h = 1 << (10 - s)
        c, sn = cos_sin(np.arange(h) << s)
        wre, wim = c, -sn
        ar = re.reshape(-1, 2, h)
        ai = im.reshape(-1, 2, h)
        a_re, a_im = ar[:, 0, :].copy(), ai[:, 0, :].copy()
        b_re, b_im = ar[:, 1, :].copy(), ai[:, 1, :].copy()
        d_re = a_re - b_re
        d_im = a_im - b_im
        ar[:, 0, :] = rnd(a_re + b_re, 1)
        ai[:, 0, :] = rnd(a_im + b_im, 1)
        key = f"forward_{s}"
        ar[:, 1, :] = sat(rnd(d_re * wre - d_im * wim, 16), 16, tally, key)
        ai[:, 1, :] = sat(rnd(d_re * wim + d_im * wre, 16), 16, tally, key)
    return re, im


def inverse(re, im, tally=None):
    """Inverse transform: bit-reversed order in, tap n at index n out."""
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    for s in range(STAGES):
        h = 1 << s
        c, sn = cos_sin(np.arange(h) << (10 - s))
        wre, wim = c, sn
        ar = re.reshape(-1, 2, h)
        ai = im.reshape(-1, 2, h)
        a_re, a_im = ar[:, 0, :].copy(), ai[:, 0, :].copy()
        b_re, b_im = ar[:, 1, :].copy(), ai[:, 1, :].copy()
        p_re = rnd(b_re * wre - b_im * wim, 15)
        p_im = rnd(b_re * wim + b_im * wre, 15)
        key = f"inverse_{s}"
        ar[:, 0, :] = sat(rnd(a_re + p_re, 1), 16, tally, key)
        ai[:, 0, :] = sat(rnd(a_im + p_im, 1), 16, tally, key)
        ar[:, 1, :] = sat(rnd(a_re - p_re, 1), 16, tally, key)
        ai[:, 1, :] = sat(rnd(a_im - p_im, 1), 16, tally, key)
    return re, im


def peak_search(re, im):
    """Largest |h|**2, lowest tap on a tie."""
    power = re * re + im * im
    peak = int(np.argmax(power))
    return peak, int(power[peak])


def first_path(re, im, peak, power):
    """First of taps peak - 511 .. peak (modulo N) with |h|**2 of at least power >> 3."""
    taps = (peak - 511 + np.arange(512)) % N
    level = re[taps] * re[taps] + im[taps] * im[taps]
    return int(taps[np.argmax(level >= power >> 3)])


CORDIC_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def cordic_angle(x, y):
    """Angle of (x, y) in 2**-16 turns, signed 16 bits."""
    x = int(x)
    y = int(y)
    shift = max(0, max(abs(x), abs(y)).bit_length() - 22)
    x >>= shift
    y >>= shift
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 32768
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= step
    return wrap(z, 16)
