# ------------------------------------------------------------------------------
# rsqrt_table.py
# Reciprocal square root seed table and Newton step
# ------------------------------------------------------------------------------

import math

from fp32 import (ONE, ZERO, field_of, fma, from_float, halve, pack, to_float)

SEGMENT_BITS = 5
SEGMENTS = 1 << SEGMENT_BITS


def _segment(parity, index):
    """Chord of t**-0.5 over one segment, lowered by half its peak error."""
    low = 1.0 + index / SEGMENTS
    high = low + 1.0 / SEGMENTS
    weight = 1.0 / math.sqrt(2.0) if parity else 1.0

    def curve(m):
        return weight / math.sqrt(m)

    slope = (curve(high) - curve(low)) / (high - low)
    touch = (-2.0 * slope / weight) ** (-2.0 / 3.0)
    chord_at_touch = curve(low) + slope * (touch - low)
    error = chord_at_touch - curve(touch)
    intercept = curve(low) - slope * low - error / 2.0
    return from_float(intercept), from_float(slope)


TABLE = [_segment(index >> SEGMENT_BITS, index & (SEGMENTS - 1))
         for index in range(2 * SEGMENTS)]


def seed_operands(x):
    """Table outputs (TA, TB, TM) for input x; the seed is fma(TB, TM, TA)."""
    field = field_of(x)
    if field == 0 or field == 255:
        return ZERO, ZERO, ZERO
    unbiased = field - 127
    parity = unbiased & 1
    half_exponent = (unbiased - parity) // 2
    index = (parity << SEGMENT_BITS) | ((x >> (23 - SEGMENT_BITS)) & (SEGMENTS - 1))
    intercept, slope = TABLE[index]
    intercept = intercept - (half_exponent << 23)
    slope = slope - (half_exponent << 23)
    mantissa = pack(0, 127, x & 0x7FFFFF)
    return intercept, slope, mantissa


def rsqrt(x):
    """Seed by one FMA, then one Newton step in three FMAs."""
    table_a, table_b, table_m = seed_operands(x)
    y0 = fma(table_b, table_m, table_a)
    product = fma(x, y0, ZERO)
    residual = fma(product, y0, ONE, neg_product=True)
    return fma(halve(y0), residual, y0)


def rom_words():
    """Table as (intercept, slope) bit pairs in index order."""
    return list(TABLE)


if __name__ == "__main__":
    import random
    rng = random.Random(3)
    worst_seed = 0.0
    worst = 0.0
    for _ in range(200000):
        x = pack(0, rng.randint(100, 160), rng.getrandbits(23))
        exact = 1.0 / math.sqrt(to_float(x))
        table_a, table_b, table_m = seed_operands(x)
        y0 = to_float(fma(table_b, table_m, table_a))
        worst_seed = max(worst_seed, abs(y0 / exact - 1.0))
        worst = max(worst, abs(to_float(rsqrt(x)) / exact - 1.0))
    print(f"seed error 2^{math.log2(worst_seed):.2f}, after Newton 2^{math.log2(worst):.2f}")
    raise SystemExit(0 if worst < 2.0 ** -22 else 1)
