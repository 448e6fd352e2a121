# ------------------------------------------------------------------------------
# fp32.py
# Bit-exact FP32 arithmetic of the chase engine
# ------------------------------------------------------------------------------

import struct

QNAN = 0x7FC00000
ONE = 0x3F800000
HALF = 0x3F000000
ZERO = 0x00000000
MASK = 0xFFFFFFFF


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK))[0]


def sign_of(bits):
    return (bits >> 31) & 1


def field_of(bits):
    return (bits >> 23) & 0xFF


def is_zero(bits):
    return field_of(bits) == 0


def flush(bits):
    """Subnormal inputs read as zero of the same sign."""
    if field_of(bits) == 0:
        return bits & 0x80000000
    return bits


def negate(bits):
    return bits ^ 0x80000000


def absolute(bits):
    return bits & 0x7FFFFFFF


def pack(sign, field, mantissa):
    return (sign << 31) | (field << 23) | mantissa


# ------------------------------------------------------------------------------
# Fused multiply-add
# ------------------------------------------------------------------------------

def _decode(bits):
    sign = sign_of(bits)
    field = field_of(bits)
    mantissa = bits & 0x7FFFFF
    return sign, field, mantissa


def fma(a, b, c, neg_product=False, neg_addend=False):
    """RNE of (+-a*b) + (+-c), subnormals flushed on input and output."""
    sa, fa, ma = _decode(a)
    sb, fb, mb = _decode(b)
    sc, fc, mc = _decode(c)
    sp = sa ^ sb ^ (1 if neg_product else 0)
    sc = sc ^ (1 if neg_addend else 0)

    # Special operands
    nan_a = fa == 255 and ma != 0
    nan_b = fb == 255 and mb != 0
    nan_c = fc == 255 and mc != 0
    if nan_a or nan_b or nan_c:
        return QNAN
    inf_a = fa == 255
    inf_b = fb == 255
    inf_c = fc == 255
    zero_a = fa == 0
    zero_b = fb == 0
    zero_c = fc == 0
    if (inf_a and zero_b) or (inf_b and zero_a):
        return QNAN
    inf_p = inf_a or inf_b
    if inf_p and inf_c and sp != sc:
        return QNAN
    if inf_p:
        return pack(sp, 255, 0)
    if inf_c:
        return pack(sc, 255, 0)

    # Exact sum as integer times a power of two
    zero_p = zero_a or zero_b
    if zero_p and zero_c:
        return pack(sp & sc, 0, 0)
    terms = []
    if not zero_p:
        terms.append((sp, ((1 << 23) | ma) * ((1 << 23) | mb), fa + fb - 300))
    if not zero_c:
        terms.append((sc, (1 << 23) | mc, fc - 150))
    low = min(t[2] for t in terms)
    total = 0
    for sign, magnitude, scale in terms:
        value = magnitude << (scale - low)
        total += -value if sign else value
    if total == 0:
        return ZERO
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Round to 24 bits with an unbounded exponent
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << (-shift)
    field = low + shift + 23 + 127
    if field >= 255:
        return pack(sign, 255, 0)
    if field <= 0:
        return pack(sign, 0, 0)
    return pack(sign, field, kept & 0x7FFFFF)


def mul(a, b):
    return fma(a, b, ZERO)


def add(a, c):
    return fma(a, ONE, c)


def sub(a, c):
    return fma(a, ONE, c, neg_addend=True)


def halve(bits):
    """Operand halving of the FMA's first input (exponent minus one)."""
    field = field_of(bits)
    if field == 0:
        return bits & 0x80000000
    if field == 255:
        return bits
    if field == 1:
        return bits & 0x80000000
    return bits - (1 << 23)


def sign_one(bits):
    """Operand replaced by 1.0 carrying the sign of the register."""
    return ONE | (bits & 0x80000000)


# ------------------------------------------------------------------------------
# Exponent unit
# ------------------------------------------------------------------------------

def exponent(bits):
    """Unbiased exponent of a normal number."""
    return field_of(bits) - 127


def scale(bits, shift):
    """Exact multiplication by 2**shift with flush and overflow to infinity."""
    field = field_of(bits)
    if field == 0 or field == 255:
        return bits & 0x80000000 if field == 0 else bits
    field += shift
    if field >= 255:
        return pack(sign_of(bits), 255, 0)
    if field <= 0:
        return pack(sign_of(bits), 0, 0)
    return (bits & 0x807FFFFF) | (field << 23)


def pair_scale(x, y):
    """Scale a pair so that the larger magnitude lies in [1, 2).

    Returns (x2, y2, shift, zero). A pair of zeros becomes (1.0, 0.0) with the
    zero flag set, so that its rotation is the identity.
    """
    fx = field_of(x)
    fy = field_of(y)
    if fx == 0 and fy == 0:
        return ONE, ZERO, 0, True
    top = max(fx, fy)
    shift = top - 127
    return scale(x, -shift), scale(y, -shift), shift, False


def compare_le(x, y):
    """x <= y on FP32 values (zeros of either sign equal)."""
    return to_float(flush(x)) <= to_float(flush(y))


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def _reference(a, b, c, neg_product, neg_addend):
    """Nearest FP32 to the exact value, found by search."""
    from fractions import Fraction
    import numpy as np
    np.seterr(over="ignore")
    fa, fb, fc = (to_float(flush(x)) for x in (a, b, c))
    product = Fraction(fa) * Fraction(fb)
    if neg_product:
        product = -product
    addend = Fraction(fc)
    if neg_addend:
        addend = -addend
    exact = product + addend
    if exact == 0:
        return None
    limit = Fraction(2) ** 127 * (2 - Fraction(1, 2 ** 24))
    if abs(exact) >= limit:
        return (0x80000000 if exact < 0 else 0) | 0x7F800000
    negative = 0x80000000 if exact < 0 else 0
    tiny = Fraction(2) ** -126
    if abs(exact) < tiny:
        if abs(exact) >= tiny * (1 - Fraction(1, 2 ** 25)):
            return negative | 0x00800000
        return negative
    guess = np.float32(float(exact))
    candidates = {guess, np.nextafter(guess, np.float32(np.inf)),
                  np.nextafter(guess, np.float32(-np.inf))}
    best = None
    for candidate in candidates:
        if not np.isfinite(candidate):
            continue
        distance = abs(Fraction(float(candidate)) - exact)
        bits = from_float(float(candidate))
        key = (distance, bits & 1)
        if best is None or key < best[0]:
            best = (key, bits)
    return best[1]


def self_test(count=20000, seed=7):
    import random
    rng = random.Random(seed)
    failures = 0
    corner = [ZERO, 0x80000000, ONE, HALF, 0x00800000, 0x7F7FFFFF, 0x00000001,
              0x3F800001, 0x3FFFFFFF, 0xBF800000, 0x33800000, 0x4B800000]
    for index in range(count):
        if index % 4 == 0:
            a, b, c = (rng.choice(corner) for _ in range(3))
        elif index % 4 == 1:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
            c = rng.getrandbits(32)
        else:
            ea = rng.randint(100, 150)
            eb = rng.randint(100, 150)
            a = pack(rng.getrandbits(1), ea, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), eb, rng.getrandbits(23))
            ec = max(1, min(254, ea + eb - 127 + rng.randint(-30, 30)))
            c = pack(rng.getrandbits(1), ec, rng.getrandbits(23))
        neg_product = rng.random() < 0.5
        neg_addend = rng.random() < 0.5
        if any(field_of(x) == 255 for x in (a, b, c)):
            continue
        got = fma(a, b, c, neg_product, neg_addend)
        want = _reference(a, b, c, neg_product, neg_addend)
        if want is None:
            if field_of(got) != 0 or (got & 0x7FFFFFFF) != 0:
                failures += 1
            continue
        if got != want:
            if failures < 5:
                print(f"fma mismatch a={a:08x} b={b:08x} c={c:08x} "
                      f"np={neg_product} nc={neg_addend} got={got:08x} want={want:08x}")
            failures += 1
    return failures


if __name__ == "__main__":
    bad = self_test()
    print(f"fp32 self-test: {bad} mismatches")
    raise SystemExit(1 if bad else 0)
