# ============================================================================
# fft_model.py  bit-exact reference of the two-pass working-memory transform
# ============================================================================
"""Integer model of the FFT in the block specification, section 4.

Words are 32-bit integers with I in bits [31:16] and Q in bits [15:0].
transform() returns the working memory image after pass 2, indexed by
address, so bin k is found at 32 (k mod 32) + (k div 32).
"""

import collections
import math

POINTS = 32
WORDS = POINTS * POINTS

QUARTER = [math.floor(32767 * math.sin(2 * math.pi * index / 1024) + 0.5)
           for index in range(257)]


# saturation events of the last transform() call, by where they happened
EVENTS = collections.Counter()


def sat16(value, event=None):
    if event and not -32768 <= value <= 32767:
        EVENTS[event] += 1
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def unpack(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    return (real - 0x10000 if real & 0x8000 else real,
            imag - 0x10000 if imag & 0x8000 else imag)


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def twiddle_components(exponent):
    quadrant, offset = divmod(exponent % 1024, 256)
    if quadrant == 0:
        return QUARTER[256 - offset], QUARTER[offset]
    if quadrant == 1:
        return -QUARTER[offset], QUARTER[256 - offset]
    if quadrant == 2:
        return -QUARTER[256 - offset], -QUARTER[offset]
    return QUARTER[offset], -QUARTER[256 - offset]


def twiddle(value, exponent):
    """T(a, e), multiplication by W1024^e."""
    real, imag = value
    exponent %= 1024
    if exponent == 0:
        return real, imag
    if exponent == 256:
        return sat16(imag), sat16(-real, "minus_j")
    cosine, sine = twiddle_components(exponent)
    return (sat16(rnd(real * cosine + imag * sine, 15), "twiddle"),
            sat16(rnd(imag * cosine - real * sine, 15), "twiddle"))


def scale(value, pass_two):
    return sat16(value, "pass_2") if pass_two else sat16(rnd(value, 1), "pass_1")


def transform32(values, pass_two):
    """Radix-2 DIF over 32 complex values; slot q holds bin bitrev5(q)."""
    data = list(values)
    span = POINTS // 2
    while span >= 1:
        for block in range(0, POINTS, 2 * span):
            for index in range(span):
                (u_real, u_imag) = data[block + index]
                (v_real, v_imag) = data[block + index + span]
                data[block + index] = (scale(u_real + v_real, pass_two),
                                       scale(u_imag + v_imag, pass_two))
                difference = (scale(u_real - v_real, pass_two),
                              scale(u_imag - v_imag, pass_two))
                data[block + index + span] = twiddle(difference, 32 * (16 * index // span))
        span //= 2
    return data


def bit_reverse5(value):
    return int(f"{value:05b}"[::-1], 2)


def transform(samples):
    """samples: z[0..1023] as packed words. Returns the memory image after pass 2."""
    EVENTS.clear()
    memory = [unpack(word) for word in samples]

    for column in range(POINTS):
        slots = transform32([memory[POINTS * row + column] for row in range(POINTS)], False)
        for slot, value in enumerate(slots):
            row_bin = bit_reverse5(slot)
            memory[POINTS * row_bin + column] = twiddle(value, column * row_bin)

    for row in range(POINTS):
        slots = transform32([memory[POINTS * row + column] for column in range(POINTS)], True)
        for slot, value in enumerate(slots):
            memory[POINTS * row + bit_reverse5(slot)] = value

    return [pack(real, imag) for real, imag in memory]


def bin_address(bin_index):
    return POINTS * (bin_index % POINTS) + bin_index // POINTS
