# ------------------------------------------------------------------------------
# quant.py
# FP32 rotation coefficient to Q1.22
# ------------------------------------------------------------------------------

import fp32

FRACTION_BITS = 22
LIMIT = (1 << 23) - 1


def to_q122(bits):
    """Round to nearest even on the magnitude, symmetric saturation to +-LIMIT."""
    field = fp32.field_of(bits)
    negative = fp32.sign_of(bits)
    if field == 255:
        magnitude = 0 if bits & 0x7FFFFF else LIMIT
    elif field == 0:
        magnitude = 0
    else:
        mantissa = (1 << 23) | (bits & 0x7FFFFF)
        # value = mantissa * 2**(field - 150); LSB weight 2**-22
        shift = field - 150 + FRACTION_BITS
        if shift >= 0:
            magnitude = LIMIT if shift > 1 else mantissa << shift
        else:
            drop = min(-shift, 26)
            kept = mantissa >> drop
            rest = mantissa & ((1 << drop) - 1)
            half = 1 << (drop - 1)
            if rest > half or (rest == half and (kept & 1)):
                kept += 1
            magnitude = kept
        magnitude = min(magnitude, LIMIT)
    value = -magnitude if negative else magnitude
    return value & 0xFFFFFF


def from_q122(code):
    value = code - (1 << 24) if code & 0x800000 else code
    return value / float(1 << FRACTION_BITS)
