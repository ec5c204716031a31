#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_pilot_vectors.py  Random operands for the pilot arithmetic bench
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.partinico import pilot_correction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/top/pilot")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Half the cases keep F near F_nom so that the frequency path is
    # exercised without saturation.
    with open(os.path.join(args.out, "pilot.hex"), "w") as handle:
        for case in range(args.count):
            residual = rng.randrange(-(1 << 23), 1 << 23)
            nominal = rng.randrange(1 << 48)
            if case % 2:
                frequency = (nominal + rng.randrange(-(1 << 30), 1 << 30)) % (1 << 48)
            else:
                frequency = rng.randrange(1 << 48)
            scale = rng.choice([rng.randrange(1 << 24), (1 << 24) - 1, 0,
                                round(2 ** 40 / max(1, nominal >> 24))]) & 0xFFFFFF
            c_phase, c_freq = pilot_correction(residual, frequency, scale, nominal)
            handle.write("%06x%012x%06x%012x%06x%06x\n" % (
                residual & 0xFFFFFF, frequency, scale, nominal,
                c_phase & 0xFFFFFF, c_freq & 0xFFFFFF))


if __name__ == "__main__":
    main()
