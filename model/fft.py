# ----------------------------------------------------------------------
# fft.py                Bit-exact model of the acquisition FFT
# ----------------------------------------------------------------------

import math

import numpy as np

# ----------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------

POINTS = 1024
STAGES = 10
HALF = POINTS // 2
TWIDDLE_WORDS = 256
SAMPLE_BITS = 14
POINT_BITS = 16
PRODUCT_SHIFT = 16
FIRST_BIN = 1
LAST_BIN = 511
SEED_SHIFT = 38


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bit_reverse(index, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# ----------------------------------------------------------------------
# Twiddle table
# ----------------------------------------------------------------------

def standard_twiddles():
    words = []
    for k in range(TWIDDLE_WORDS):
        angle = 2.0 * math.pi * k / POINTS
        cosine = int(round(32767.0 * math.cos(angle)))
        sine = int(round(32767.0 * math.sin(angle)))
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words


def twiddle(twiddles, exponent):
    word = twiddles[exponent & (TWIDDLE_WORDS - 1)]
    cosine = wrap(word & 0xFFFF, 16)
    sine = wrap((word >> 16) & 0xFFFF, 16)
    if exponent & TWIDDLE_WORDS:
        return -sine, cosine
    return cosine, sine


# ----------------------------------------------------------------------
# Butterflies
# ----------------------------------------------------------------------

def halve(value):
    return wrap(round_half_even(value, 1), POINT_BITS)


def rotate(diff_re, diff_im, cosine, sine):
    product_re = diff_re * cosine + diff_im * sine
    product_im = diff_im * cosine - diff_re * sine
    return (wrap(round_half_even(product_re, PRODUCT_SHIFT), POINT_BITS),
            wrap(round_half_even(product_im, PRODUCT_SHIFT), POINT_BITS))


def run_stages(samples, twiddles):
    if len(samples) != POINTS or len(twiddles) != TWIDDLE_WORDS:
        raise ValueError("need 1024 samples and 256 twiddle words")
    re = [wrap(sample, SAMPLE_BITS) * 2 for sample in samples]
    im = [0] * POINTS

    for stage in range(STAGES):
        next_re = [0] * POINTS
        next_im = [0] * POINTS
        for n in range(HALF):
            a_re, a_im = re[n], im[n]
            b_re, b_im = re[n + HALF], im[n + HALF]
            sum_re, sum_im = a_re + b_re, a_im + b_im
            diff_re, diff_im = a_re - b_re, a_im - b_im
            next_re[2 * n] = halve(sum_re)
            next_im[2 * n] = halve(sum_im)
            if stage == STAGES - 1:
                next_re[2 * n + 1] = halve(diff_re)
                next_im[2 * n + 1] = halve(diff_im)
            else:
                exponent = (n >> stage) << stage
                cosine, sine = twiddle(twiddles, exponent)
                next_re[2 * n + 1], next_im[2 * n + 1] = rotate(diff_re, diff_im, cosine, sine)
        re, im = next_re, next_im

    return re, im


# ----------------------------------------------------------------------
# Public interface
# ----------------------------------------------------------------------

def spectrum(samples, twiddles):
    """Points in bin order as (re, im) pairs."""
    re, im = run_stages(samples, twiddles)
    result = [None] * POINTS
    for position in range(POINTS):
        result[bit_reverse(position)] = (re[position], im[position])
    return result


def acquire(samples, twiddles):
    points = spectrum(samples, twiddles)
    best_bin = LAST_BIN
    best_power = -1
    for index in range(FIRST_BIN, LAST_BIN + 1):
        point_re, point_im = points[index]
        power = point_re * point_re + point_im * point_im
        if power > best_power:
            best_bin = index
            best_power = power
    return best_bin, best_power


def seed(bin_index):
    return bin_index << SEED_SHIFT


def float_reference(samples):
    """Floating-point spectrum scaled as the fixed-point one (2 x sample / 1024)."""
    values = np.array([wrap(sample, SAMPLE_BITS) for sample in samples], dtype=float)
    return np.fft.fft(2.0 * values) / POINTS


def max_error(samples, twiddles=None):
    if twiddles is None:
        twiddles = standard_twiddles()
    points = np.array([complex(re, im) for re, im in spectrum(samples, twiddles)])
    return float(np.max(np.abs(points - float_reference(samples))))
