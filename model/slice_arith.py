# ------------------------------------------------------------------------------
# slice_arith.py
# Rotation slice arithmetic and SEC-DED code
# ------------------------------------------------------------------------------

"""Bit-exact arithmetic of the rotation slice.

Entries are 24-bit two's complement Q1.22 values held as Python ints in
[-2**23, 2**23 - 1]. Codewords are 30-bit unsigned ints with the entry in
bits 23:0 and the check bits in bits 29:24.
"""

# ------------------------------------------------------------------------------
# Fixed point
# ------------------------------------------------------------------------------

ENTRY_BITS = 24
FRACTION_BITS = 22
ENTRY_MIN = -(1 << (ENTRY_BITS - 1))
ENTRY_MAX = (1 << (ENTRY_BITS - 1)) - 1
ONE = 1 << FRACTION_BITS


def to_signed(value, bits=ENTRY_BITS):
    """Two's complement reading of the low `bits` bits of value."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits=ENTRY_BITS):
    """Low `bits` bits of value as an unsigned int."""
    return value & ((1 << bits) - 1)


def saturate(value):
    return max(ENTRY_MIN, min(ENTRY_MAX, value))


def round_shift(value):
    # Round half up: add half an LSB, then shift right arithmetically
    return (value + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS


def rotate(x, y, c, s):
    """Return (x2, y2) = (c x + s y, c y - s x), rounded and saturated.

    All four inputs are signed Q1.22 ints. Each output is rounded half up
    from the exact 49-bit sum of products and then saturated to 24 bits.
    """
    for name, value in (("x", x), ("y", y), ("c", c), ("s", s)):
        if not ENTRY_MIN <= value <= ENTRY_MAX:
            raise ValueError(f"{name} = {value} is outside 24-bit range")
    x2 = saturate(round_shift(c * x + s * y))
    y2 = saturate(round_shift(c * y - s * x))
    return x2, y2


# ------------------------------------------------------------------------------
# (30,24) Hsiao code
# ------------------------------------------------------------------------------

CHECK_BITS = 6
CODE_BITS = ENTRY_BITS + CHECK_BITS

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2


def _hsiao_columns():
    # Data bits 0..19 take every weight-3 column in ascending order of the
    # column value; bits 20..23 take the weight-5 columns that omit check
    # rows 0..3, which leaves rows 0..3 with 13 data bits and rows 4, 5 with 14
    weight3 = [v for v in range(1 << CHECK_BITS) if bin(v).count("1") == 3]
    weight5 = [((1 << CHECK_BITS) - 1) ^ (1 << row) for row in range(4)]
    return weight3 + weight5


DATA_COLUMNS = _hsiao_columns()
SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}
for _row in range(CHECK_BITS):
    SYNDROME_TO_BIT[1 << _row] = ENTRY_BITS + _row


def check_bits(entry24):
    """Six check bits of a 24-bit entry (unsigned or signed)."""
    data = to_unsigned(entry24)
    check = 0
    for bit, column in enumerate(DATA_COLUMNS):
        if (data >> bit) & 1:
            check ^= column
    return check


def ecc_encode(entry24):
    """Codeword of an entry: data in bits 23:0, check bits in bits 29:24."""
    data = to_unsigned(entry24)
    return (check_bits(data) << ENTRY_BITS) | data


def ecc_decode(code30):
    """Return (entry24, status) for a 30-bit codeword.

    entry24 is the signed entry, as rotate() takes it. status is 0 for a
    clean word, 1 when a single-bit error was corrected (in data or check
    bits) and 2 when the error is uncorrectable, in which case the raw data
    bits are returned.
    """
    code = to_unsigned(code30, CODE_BITS)
    data = code & ((1 << ENTRY_BITS) - 1)
    syndrome = (code >> ENTRY_BITS) ^ check_bits(data)
    if syndrome == 0:
        return to_signed(data), STATUS_CLEAN
    bit = SYNDROME_TO_BIT.get(syndrome)
    if bit is None:
        return to_signed(data), STATUS_UNCORRECTABLE
    if bit < ENTRY_BITS:
        data ^= 1 << bit
    return to_signed(data), STATUS_CORRECTED


def parity_check_matrix():
    """Rows of H for the data bits: row j lists the data bits in check j."""
    return [[bit for bit, column in enumerate(DATA_COLUMNS) if (column >> row) & 1]
            for row in range(CHECK_BITS)]


# ------------------------------------------------------------------------------
# Word layout
# ------------------------------------------------------------------------------

def pack_word(entry_even, entry_odd):
    """64-bit memory word of a column pair from two codewords."""
    return (to_unsigned(entry_odd, CODE_BITS) << CODE_BITS) | to_unsigned(entry_even, CODE_BITS)


def unpack_word(word):
    """(code of entry 2p, code of entry 2p+1) of a 64-bit memory word."""
    mask = (1 << CODE_BITS) - 1
    return word & mask, (word >> CODE_BITS) & mask


if __name__ == "__main__":
    for row, bits in enumerate(parity_check_matrix()):
        print(f"c{row}: {' '.join(f'd{b}' for b in bits)}")
