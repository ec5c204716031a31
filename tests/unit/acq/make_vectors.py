#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_vectors.py       Acquisition unit test vectors from the model
# ----------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fft  # noqa: E402

# ----------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------


def clip(value):
    return max(-8192, min(8191, int(round(value))))


def tones(components, noise=0.0, generator=None):
    samples = []
    for index in range(fft.POINTS):
        value = 0.0
        for amplitude, bin_position, phase in components:
            value += amplitude * math.cos(2.0 * math.pi * bin_position * index / fft.POINTS + phase)
        if noise:
            value += generator.gauss(0.0, noise)
        samples.append(clip(value))
    return samples


def random_twiddles(generator):
    return [generator.getrandbits(32) for _ in range(fft.TWIDDLE_WORDS)]


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def build_cases():
    generator = random.Random(20261223)
    standard = fft.standard_twiddles()
    impulse = [0] * fft.POINTS
    impulse[0] = 8191
    cases = [
        ("bin 1", tones([(8000, 1, 0.3)]), standard, 0),
        ("bin 511", tones([(8000, 511, 1.1)]), standard, 0),
        ("bin 2", tones([(7000, 2, 2.0)], 40.0, generator), standard, 0),
        ("bin 510.5", tones([(8191, 510.5, 0.0)]), standard, 1),
        ("bin 200.3", tones([(5000, 200.3, 0.7)]), standard, 0),
        ("two tones", tones([(3000, 77, 0.0), (6000, 300, 1.0)]), standard, 1),
        ("noise", [generator.randint(-8192, 8191) for _ in range(fft.POINTS)], standard, 0),
        ("impulse tie", impulse, standard, 0),
        ("full scale 256", [8191 if (index // 2) % 2 == 0 else -8192 for index in range(fft.POINTS)], standard, 1),
        ("random twiddles", tones([(4000, 123, 0.4)], 500.0, generator), random_twiddles(generator), 0),
    ]
    return cases


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(directory, exist_ok=True)
    samples = []
    twiddles = []
    expected = []
    gaps = []
    for name, case_samples, case_twiddles, case_gaps in build_cases():
        result_bin, result_power = fft.acquire(case_samples, case_twiddles)
        print("%-16s bin %3d power %10d" % (name, result_bin, result_power))
        samples += case_samples
        twiddles += case_twiddles
        expected.append((result_bin << 32) | result_power)
        gaps.append(case_gaps)
    write_hex(os.path.join(directory, "samples.hex"), samples, 4)
    write_hex(os.path.join(directory, "twiddles.hex"), twiddles, 8)
    write_hex(os.path.join(directory, "expected.hex"), expected, 11)
    write_hex(os.path.join(directory, "gaps.hex"), gaps, 1)
    print("cases %d" % len(expected))


if __name__ == "__main__":
    main()
