#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cordic_error.py       Residual CORDIC error against exact atan2
# ----------------------------------------------------------------------
import argparse
import math
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.lane import (VECTOR_ANGLE, VECTOR_ITERATIONS,   # noqa: E402
                        VECTOR_STAGES, VECTOR_X_ITERATIONS,
                        vector_finish, vector_rotate, vector_start)

# A vector of known large error, measured in every run
KNOWN_VECTORS = [(25656282, 64147468)]
CHUNK = 1 << 20
MODEL_CHECKS = 20000


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def residual_array(low_i, low_q):
    x = low_i >> 8
    y = low_q >> 8
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 1 << 25, 0)
    x = wrap(x, 25)
    y = wrap(y, 25)

    for i in range(VECTOR_ITERATIONS):
        up = y >= 0
        step_x = (y >> i) if i < VECTOR_X_ITERATIONS else 0
        step_y = x >> i
        x = wrap(np.where(up, x + step_x, x - step_x), 25)
        y = wrap(np.where(up, y - step_y, y + step_y), 25)
        z = wrap(np.where(up, z + VECTOR_ANGLE[i], z - VECTOR_ANGLE[i]), 26)

    return wrap((z + 2) >> 2, 24)


def residual_model(low_i, low_q):
    state = vector_start(0, int(low_i), int(low_q))
    for stage in range(VECTOR_STAGES):
        state = vector_rotate(state, 2 * stage)
    return vector_finish(state)[1]


def error_cycles(low_i, low_q, residual):
    exact = np.arctan2(low_q.astype(np.float64), low_i.astype(np.float64)) / (2 * math.pi)
    error = residual / float(1 << 24) - exact
    return error - np.round(error)


def random_vectors(generator, count, low, high):
    # Keep clear of the range ends, so that rounding never leaves the range.
    magnitude = np.exp2(generator.uniform(low + 2.0 ** -20, high - 2.0 ** -20, count))
    angle = generator.uniform(0.0, 2 * math.pi, count)
    low_i = np.rint(magnitude * np.cos(angle)).astype(np.int64)
    low_q = np.rint(magnitude * np.sin(angle)).astype(np.int64)
    return low_i, low_q


def main():
    parser = argparse.ArgumentParser(description="Error of the residual CORDIC in cycles")
    parser.add_argument("--count", type=int, default=4000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", type=float, default=9e-6)
    parser.add_argument("--low", type=float, default=26.0, help="log2 of the smallest magnitude")
    parser.add_argument("--high", type=float, default=30.0, help="log2 of the largest magnitude")
    args = parser.parse_args()

    start = time.time()
    generator = np.random.default_rng(args.seed)

    # Vectorized CORDIC against the model, step for step
    low_i, low_q = random_vectors(generator, MODEL_CHECKS, args.low, args.high)
    low_i = np.concatenate([low_i, [v[0] for v in KNOWN_VECTORS]])
    low_q = np.concatenate([low_q, [v[1] for v in KNOWN_VECTORS]])
    residual = residual_array(low_i, low_q)
    for k in range(len(low_i)):
        if residual_model(low_i[k], low_q[k]) != residual[k]:
            print(f"FAIL vectorized CORDIC differs from the model at yI = {low_i[k]}, yQ = {low_q[k]}")
            return 2

    # Known vectors, then the random run
    worst = (0.0, 0, 0)
    over = 0
    batch = (np.array([v[0] for v in KNOWN_VECTORS], dtype=np.int64),
             np.array([v[1] for v in KNOWN_VECTORS], dtype=np.int64))
    done = 0
    while batch is not None:
        low_i, low_q = batch
        magnitude = np.hypot(low_i, low_q)
        if np.any(magnitude < 2.0 ** 26) or np.any(magnitude > 2.0 ** 30):
            print("FAIL vector outside the specified range 2^26 to 2^30")
            return 2
        error = np.abs(error_cycles(low_i, low_q, residual_array(low_i, low_q)))
        over += int(np.count_nonzero(error > args.bound))
        k = int(np.argmax(error))
        if error[k] > worst[0]:
            worst = (float(error[k]), int(low_i[k]), int(low_q[k]))

        size = min(CHUNK, args.count - done)
        batch = random_vectors(generator, size, args.low, args.high) if size > 0 else None
        done += size

    seconds = time.time() - start
    print(f"random vectors  {args.count} (seed {args.seed}, magnitude 2^{args.low:g} to 2^{args.high:g})")
    print(f"known vectors   {len(KNOWN_VECTORS)}")
    print(f"model checks    {MODEL_CHECKS + len(KNOWN_VECTORS)} vectors equal to the model")
    print(f"largest error   {worst[0]:.3e} cycle at yI = {worst[1]}, yQ = {worst[2]}")
    print(f"over the bound  {over} (bound {args.bound:.1e} cycle)")
    print(f"run time        {seconds:.1f} s")
    if over:
        print("FAIL residual error over the bound")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
