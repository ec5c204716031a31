#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_model.py        Acquisition model against the float transform
# ----------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fft  # noqa: E402

ERROR_LIMIT = 4.0


def tone(amplitude, bin_position, phase=0.0):
    return [max(-8192, min(8191, int(round(amplitude * math.cos(2.0 * math.pi * bin_position * index / fft.POINTS + phase)))))
            for index in range(fft.POINTS)]


def main():
    twiddles = fft.standard_twiddles()

    # A damaged table must make this check fail.
    if "--damage" in sys.argv:
        twiddles[100] ^= 0x40004000

    generator = random.Random(7)
    signals = [("tone %g" % position, tone(8191, position, 0.25 * position)) for position in (1, 2, 37.5, 128, 255.2, 256, 400, 510, 511)]
    signals.append(("noise", [generator.randint(-8192, 8191) for _ in range(fft.POINTS)]))
    signals.append(("impulse", [8191] + [0] * (fft.POINTS - 1)))
    signals.append(("minimum", [-8192] * fft.POINTS))

    failures = 0
    for name, samples in signals:
        error = fft.max_error(samples, twiddles)
        status = "ok" if error <= ERROR_LIMIT else "FAIL"
        if error > ERROR_LIMIT:
            failures += 1
        print("%-12s max error %.2f LSB  %s" % (name, error, status))

    for position in (1, 2, 37, 128, 256, 400, 510, 511):
        found, _ = fft.acquire(tone(6000, position, 0.5), twiddles)
        if found != position:
            failures += 1
            print("tone at bin %d found at bin %d  FAIL" % (position, found))

    if failures:
        print("MODEL CHECK FAIL (%d)" % failures)
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
