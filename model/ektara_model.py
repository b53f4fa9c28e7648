# ============================================================================
# ektara_model.py  bit-accurate arithmetic of the Ektara-EC datapath
# ============================================================================
import math

import numpy as np

LINES = 8
TONES = 512
POINTS = 1024
SAMPLES = 4096
BEATS = 1024
TAIL = 64
HEAD = 256
KERNELS = (1, 3, 5)

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    if isinstance(x, np.ndarray):
        return np.clip(x, -32768, 32767)
    return max(-32768, min(32767, int(x)))


def cm(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(b):
    return (b[0], -b[1])


def sign16(x):
    x = np.asarray(x, dtype=np.int64) & 0xFFFF
    return np.where(x >= 0x8000, x - 0x10000, x)


def pack(c):
    return ((int(c[0]) & 0xFFFF) << 16) | (int(c[1]) & 0xFFFF)


def unpack(word):
    return (int(sign16(word >> 16)), int(sign16(word)))


def pack_array(c):
    return ((np.asarray(c[0], dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(c[1], dtype=np.int64) & 0xFFFF)


def unpack_array(words):
    words = np.asarray(words, dtype=np.int64)
    return (sign16(words >> 16), sign16(words))


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

HALF_TAPS = (
    6, 22, 31, 28, 7, -27, -61, -75,
    -49, 18, 105, 168, 157, 51, -124, -293,
    -356, -241, 47, 404, 657, 631, 247, -411,
    -1085, -1417, -1082, 69, 1912, 4054, 5942, 7048,
)
TAPS = np.array(HALF_TAPS + HALF_TAPS[::-1], dtype=np.int64)


def clip(x, level):
    return np.clip(np.asarray(x, dtype=np.int64), -level, level)


def powers(xc):
    x2 = rnd(xc * xc, 15)
    x3 = rnd(x2 * xc, 15)
    x4 = rnd(x2 * x2, 15)
    x5 = rnd(x4 * xc, 15)
    return x3, x5


def clip_and_powers(x, level):
    xc = clip(x, level)
    x3, x5 = powers(xc)
    return xc, x3, x5


def decimate(u):
    # u holds the 64 primed history values ahead of the symbol's 4,096
    full = np.convolve(np.asarray(u, dtype=np.int64), TAPS)
    return sat16(rnd(full[TAIL + 3:TAIL + SAMPLES:4], 15))


def beats_to_samples(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    lanes = [(beats >> np.uint64(16 * p)) & np.uint64(0xFFFF) for p in range(4)]
    return sign16(np.stack(lanes, axis=1).reshape(-1).astype(np.int64))


def samples_to_beats(samples):
    words = (np.asarray(samples, dtype=np.int64) & 0xFFFF).astype(np.uint64).reshape(-1, 4)
    return [int(sum(int(w[p]) << (16 * p) for p in range(4))) for w in words]


def front_end(samples, level, tail):
    """Returns z = (y3, y5) and the clipped tail to write back."""
    xc = clip(samples, level)
    history = np.concatenate([np.asarray(tail, dtype=np.int64), xc])
    x3, x5 = powers(history)
    return (decimate(x3), decimate(x5)), xc[-TAIL:].copy()


def tail_words(tail):
    tail = np.asarray(tail, dtype=np.int64) & 0xFFFF
    return [int(tail[2 * w] | (tail[2 * w + 1] << 16)) for w in range(32)]


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------

QUARTER = np.array([math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)], dtype=np.int64)


def twiddle_components(e):
    e = np.asarray(e, dtype=np.int64) % 1024
    quadrant = e >> 8
    r = e & 255
    up = QUARTER[256 - r]
    down = QUARTER[r]
    cosine = np.choose(quadrant, [up, -down, -up, down])
    sine = np.choose(quadrant, [down, up, -down, -up])
    return cosine, sine


def twiddle(a, e):
    """T(a, e): multiply by W1024^e with the bypass and -j rules."""
    ar, ai = np.asarray(a[0], dtype=np.int64), np.asarray(a[1], dtype=np.int64)
    e = np.broadcast_to(np.asarray(e, dtype=np.int64) % 1024, ar.shape)
    cosine, sine = twiddle_components(e)
    pr, pi = cm((ar, ai), (cosine, -sine))
    re = np.where(e == 0, ar, np.where(e == 256, sat16(ai), sat16(rnd(pr, 15))))
    im = np.where(e == 0, ai, np.where(e == 256, sat16(-ar), sat16(rnd(pi, 15))))
    return re, im


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

BITREV5 = np.array([int(f"{q:05b}"[::-1], 2) for q in range(32)])


def fft32(x, first_pass):
    """32-point DIF over the last axis; returns bins in natural order."""
    if first_pass:
        scale = lambda a: sat16(rnd(a, 1))
    else:
        scale = sat16
    re = np.array(x[0], dtype=np.int64)
    im = np.array(x[1], dtype=np.int64)
    for span in (16, 8, 4, 2, 1):
        shape = re.shape[:-1] + (32 // (2 * span), 2, span)
        re = re.reshape(shape)
        im = im.reshape(shape)
        ur, ui = re[..., 0, :], im[..., 0, :]
        vr, vi = re[..., 1, :], im[..., 1, :]
        exponent = 512 * np.arange(span) // span
        top = (scale(ur + vr), scale(ui + vi))
        bottom = twiddle((scale(ur - vr), scale(ui - vi)), exponent)
        re = np.stack([top[0], bottom[0]], axis=-2).reshape(shape[:-3] + (32,))
        im = np.stack([top[1], bottom[1]], axis=-2).reshape(shape[:-3] + (32,))
    order = np.argsort(BITREV5)
    return re[..., order], im[..., order]


def fft1024(z):
    """Two-pass transform of z = (re, im), length 1,024; DFT / 32."""
    re = np.asarray(z[0], dtype=np.int64).reshape(32, 32)
    im = np.asarray(z[1], dtype=np.int64).reshape(32, 32)

    # pass 1, columns n2 over n1
    ar, ai = fft32((re.T, im.T), True)
    n2 = np.arange(32)[:, None]
    k1 = np.arange(32)[None, :]
    ar, ai = twiddle((ar, ai), n2 * k1)

    # pass 2, rows k1 over n2
    br, bi = fft32((ar.T, ai.T), False)
    return br.T.reshape(-1), bi.T.reshape(-1)


def bin_address(k):
    return 32 * (k % 32) + k // 32


def memory_bank(address):
    return (address & 1) ^ ((address >> 5) & 1)


# ----------------------------------------------------------------------------
# Kernel engine
# ----------------------------------------------------------------------------


def basis_split(spectrum):
    """Returns X3 and X5 for tones 0 to 511."""
    zr, zi = np.asarray(spectrum[0], dtype=np.int64), np.asarray(spectrum[1], dtype=np.int64)
    mirror = (-np.arange(TONES)) % POINTS
    a, b = zr[:TONES], zi[:TONES]
    c, d = zr[mirror], zi[mirror]
    x3 = (sat16(rnd(a + c, 1)), sat16(rnd(b - d, 1)))
    x5 = (sat16(rnd(b + d, 1)), sat16(rnd(c - a, 1)))
    return x3, x5


def cancel(received, coefficients, bases):
    """C = sat16(Y - rnd(sum cm(Hk, Bk), 15)) for the three kernels."""
    sum_re = 0
    sum_im = 0
    for h, b in zip(coefficients, bases):
        pr, pi = cm(h, b)
        sum_re = sum_re + pr
        sum_im = sum_im + pi
    return sat16(received[0] - rnd(sum_re, 15)), sat16(received[1] - rnd(sum_im, 15))


def update(coefficient, error, basis, step):
    dr, di = cm(error, conj(basis))
    return sat16(coefficient[0] + rnd(dr, 15 + step)), sat16(coefficient[1] + rnd(di, 15 + step))


def decision_error(cancelled, decision):
    return sat16(cancelled[0] - decision[0]), sat16(cancelled[1] - decision[1])


def line_bases(samples, level, tail):
    """Front end, transform and split of one line; returns (X3, X5, tail)."""
    z, new_tail = front_end(samples, level, tail)
    x3, x5 = basis_split(fft1024(z))
    return x3, x5, new_tail
