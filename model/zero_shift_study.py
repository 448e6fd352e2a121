#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# zero_shift_study.py
# Convergence with and without the estimate test
# ------------------------------------------------------------------------------

"""Runs the bit-exact chase on random B with wide exponent ranges, with the
zero-shift test of release 1.4.1 and with that of 1.5, and counts the
problems that end by the sweep limit and those whose singular values are
off the float64 ones by more than a relative bound. Exits non-zero when the
1.5 test leaves a problem stalled."""

import argparse
import sys

import numpy as np

import chase
import fp32

TOL = 0x35000000
RELATIVE_BOUND = 1e-4


def random_words(rng, size, span):
    d = rng.choice([-1, 1], size) * 2.0 ** rng.uniform(-span, span, size)
    e = rng.choice([-1, 1], size) * 2.0 ** rng.uniform(-span, span, size)
    return [(fp32.from_float(float(e[i])) << 32 if i < size - 1 else 0) | fp32.from_float(float(d[i]))
            for i in range(size)]


def reference(words):
    d = [fp32.to_float(fp32.flush(word & fp32.MASK)) for word in words]
    e = [fp32.to_float(fp32.flush(word >> 32)) for word in words[:-1]]
    matrix = np.diag(np.array(d, dtype=np.float64)) + np.diag(np.array(e, dtype=np.float64), 1)
    return np.sort(np.linalg.svd(matrix, compute_uv=False))


def study(size, trials, span, limit, seed):
    rng = np.random.default_rng(seed)
    counts = {False: [0, 0, []], True: [0, 0, []]}
    for _ in range(trials):
        words = random_words(rng, size, span)
        expected = reference(words)
        for smin_test in (False, True):
            result = chase.run_chase(words, size, TOL, limit, smin_test)
            entry = counts[smin_test]
            if result["limit_hit"]:
                entry[0] += 1
                continue
            got = np.sort([fp32.to_float(x) for x in result["sigmas"]])
            error = np.max(np.abs(got - expected) / np.maximum(expected, 1e-300))
            entry[1] += error > RELATIVE_BOUND
            entry[2].append(result["sweeps"])
    for smin_test, name in ((False, "1.4.1"), (True, "1.5")):
        stalled, inaccurate, sweeps = counts[smin_test]
        print(f"{size} x {size}, {trials} B, exponents within +-{span}, limit {limit}, {name} test: "
              f"{stalled} stalled, {inaccurate} off by more than {RELATIVE_BOUND:g}, "
              f"mean {np.mean(sweeps):.2f} sweeps")
    return counts[True][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--small", type=int, default=20000, help="random 3 x 3 problems")
    parser.add_argument("--large", type=int, default=1000, help="random 8 x 8 problems")
    args = parser.parse_args()
    stalled = study(3, args.small, 20, 200, args.seed)
    stalled += study(8, args.large, 20, 200, args.seed)
    if stalled:
        print(f"FAIL {stalled} problems stalled with the 1.5 test")
        return 1
    print("PASS no problem stalled with the 1.5 test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
