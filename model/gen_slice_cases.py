#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_slice_cases.py
# Chain vectors for the slice testbench
# ------------------------------------------------------------------------------

"""Write tests/cases/slice_NAME.hex for the slice testbench.

Every line holds one chain cycle as two 18-digit hex words. The first is the
stimulus {control[3:0], valid, op[2:0], data[63:0]}, the second the beat
expected on the slice output two cycles later, in the same layout. Control
bit 0 holds core_rst_n low in that cycle, bit 1 drives test_mode (changed
only while core_rst_n is low), bit 3 marks the end of the file.
Expected values come from slice_arith, applied in beat order.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import slice_arith as arith

# ------------------------------------------------------------------------------
# Chain constants
# ------------------------------------------------------------------------------

NUM_SLICES = 8
FILL_OFFSET = 4
MACROS_PER_SLICE = 6

OP_CFG, OP_LOAD, OP_ROT, OP_READ, OP_DATA, OP_BIST, OP_STATUS, OP_ECC = range(8)

CONTROL_RESET = 0x1
CONTROL_TEST = 0x2
CONTROL_END = 0x8

LIMIT = (1 << 23) - 1
COUNT_MAX = 0xFFFF
MASK48 = (1 << 48) - 1


def pairs_of(n):
    return (n + 1) // 2


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ------------------------------------------------------------------------------
# Beat encoders
# ------------------------------------------------------------------------------

def cfg_data(m, n, index):
    return field(m, 0, 8) | field(n, 8, 7) | field(index, 15, 4)


def load_data(row, v_side, pair, even, odd, inject=0):
    return (field(even, 0, 24) | field(odd, 24, 24) | field(pair, 48, 5)
            | field(row, 53, 7) | field(v_side, 60, 1) | field(inject, 61, 2))


def rot_data(k, v_side, c, s, first=0):
    return (field(c, 0, 24) | field(s, 24, 24) | field(k, 48, 6)
            | field(v_side, 54, 1) | field(first, 55, 1))


def read_data(row, v_side):
    return field(row, 53, 7) | field(v_side, 60, 1)


def status_data(fail, done):
    return field(fail, 0, 48) | field(done, 63, 1)


def ecc_data(corrected, uncorrectable):
    return field(corrected, 0, 16) | field(uncorrectable, 16, 16)


# ------------------------------------------------------------------------------
# Slice model
# ------------------------------------------------------------------------------

class SliceModel:
    """Storage and counters of one slice, updated in beat order."""

    def __init__(self):
        self.index = None
        self.m = None
        self.n = None
        self.words = {}
        self.corrected = 0
        self.uncorrectable = 0

        # In scan test the read registers take the macros' write data,
        # which is the last word that each bank's W register took
        self.test_mode = 0
        self.written = [[0, 0], [0, 0]]

    def reset(self):
        self.index = None
        self.m = None
        self.n = None
        self.corrected = 0
        self.uncorrectable = 0

        # Clock gates are open during reset, so the W registers take the
        # encoded zero word that the idle chain input holds
        self.written = [[0, 0], [0, 0]]

    def owns(self, row):
        return row % NUM_SLICES == self.index

    def _decode(self, code):
        value, state = arith.ecc_decode(code)
        if state == arith.STATUS_CORRECTED:
            self.corrected = min(COUNT_MAX, self.corrected + 1)
        elif state == arith.STATUS_UNCORRECTABLE:
            self.uncorrectable = min(COUNT_MAX, self.uncorrectable + 1)
        return value, state

    def load(self, row, v_side, pair, even, odd, inject):
        even_code = arith.ecc_encode(even)
        odd_code = arith.ecc_encode(odd)
        if inject == 1:
            even_code ^= 0x1
        elif inject == 2:
            even_code ^= 0x3
        self.words[(v_side, row, pair)] = [even_code, odd_code]
        self.written[pair % 2] = [even_code, odd_code]

    def _entry(self, v_side, row, column):
        # Word and half of one column
        return self.words[(v_side, row, column // 2)], column % 2

    def rotate(self, row, v_side, k, c, s):
        if self.test_mode:
            raise ValueError("rotations in scan test are not modelled")
        x_word, x_half = self._entry(v_side, row, k)
        y_word, y_half = self._entry(v_side, row, k + 1)
        x, x_state = self._decode(x_word[x_half])
        y, y_state = self._decode(y_word[y_half])
        if arith.STATUS_UNCORRECTABLE in (x_state, y_state):
            return
        x2, y2 = arith.rotate(x, y, c, s)
        x_word[x_half] = arith.ecc_encode(x2)
        y_word[y_half] = arith.ecc_encode(y2)

    def unload(self, row, v_side):
        beats = []
        for pair in range(pairs_of(self.n)):
            if self.test_mode:
                even_code, odd_code = self.written[pair % 2]
            else:
                even_code, odd_code = self.words[(v_side, row, pair)]
            even, _ = self._decode(even_code)
            odd, _ = self._decode(odd_code)
            beats.append(field(even, 0, 24) | field(odd, 24, 24))
        return beats

    def own_counts(self):
        return self.corrected, self.uncorrectable


# ------------------------------------------------------------------------------
# Vector builder
# ------------------------------------------------------------------------------

class Vectors:
    """Cycle list of stimulus and expected output for one slice."""

    def __init__(self, rng):
        self.rng = rng
        self.model = SliceModel()
        self.stimulus = []
        self.expected = []
        self.pending_fill = {}

        # The slice's own BIST state; these vectors run no BIST
        self.own_fail = 0
        self.own_done = 0

    # Raw cycles

    def _cycle(self, valid, op, data, control=0):
        slot = len(self.stimulus)
        if self.model.test_mode:
            control |= CONTROL_TEST
        self.stimulus.append((control, valid, op, data))
        if slot in self.pending_fill:
            if valid:
                raise ValueError(f"slot {slot} is a fill slot of an owned READ")
            self.expected.append((1, OP_DATA, self.pending_fill.pop(slot)))
        elif valid:
            self.expected.append((1, op, self._pass(op, data, slot)))
        else:
            self.expected.append((0, 0, 0))

    def _pass(self, op, data, slot):
        model = self.model
        if op == OP_CFG:
            index = get(data, 15, 4)
            model.m = get(data, 0, 8)
            model.n = get(data, 8, 7)
            model.index = index
            return (data & ~field(0xF, 15, 4)) | field(index + 1, 15, 4)
        if op == OP_LOAD:
            row = get(data, 53, 7)
            if model.owns(row):
                model.load(row, get(data, 60, 1), get(data, 48, 5),
                           get(data, 0, 24), get(data, 24, 24), get(data, 61, 2))
            return data
        if op == OP_ROT:
            self._rotate_all(data)
            return data
        if op == OP_READ:
            row = get(data, 53, 7)
            if model.owns(row):
                beats = model.unload(row, get(data, 60, 1))
                for offset, beat in enumerate(beats):
                    self.pending_fill[slot + FILL_OFFSET + offset] = beat
            return data
        if op == OP_STATUS:
            fail = ((get(data, 0, 48) << MACROS_PER_SLICE) | self.own_fail) & MASK48
            done = get(data, 63, 1) & self.own_done
            return status_data(fail, done)
        if op == OP_ECC:
            corrected, uncorrectable = model.own_counts()
            return ecc_data(min(COUNT_MAX, get(data, 0, 16) + corrected),
                            min(COUNT_MAX, get(data, 16, 16) + uncorrectable))
        return data

    def _rotate_all(self, data):
        model = self.model
        k = get(data, 48, 6)
        v_side = get(data, 54, 1)
        c = arith.to_signed(get(data, 0, 24))
        s = arith.to_signed(get(data, 24, 24))
        rows = model.n if v_side else model.m
        for row in range(model.index, rows, NUM_SLICES):
            model.rotate(row, v_side, k, c, s)

    # Beats

    def idle(self, count=1):
        for _ in range(count):
            self._cycle(0, 0, 0)

    def beat(self, op, data):
        self._cycle(1, op, data)

    def cfg(self, m, n, index):
        self.beat(OP_CFG, cfg_data(m, n, index))

    def load(self, row, v_side, pair, even, odd, inject=0):
        self.beat(OP_LOAD, load_data(row, v_side, pair, even, odd, inject))

    def rot(self, k, v_side, c, s, first=0):
        self.beat(OP_ROT, rot_data(k, v_side, c, s, first))

    def status(self, fail, done):
        self.beat(OP_STATUS, status_data(fail, done))

    def ecc(self, corrected, uncorrectable):
        self.beat(OP_ECC, ecc_data(corrected, uncorrectable))

    def data(self, value):
        self.beat(OP_DATA, value)

    def reset(self, cycles=6, test_mode=None):
        self.idle(4)
        for cycle in range(cycles):
            if test_mode is not None and cycle == cycles // 2:
                self.model.test_mode = test_mode
            self._cycle(0, 0, 0, CONTROL_RESET)
        self.model.reset()
        self.idle(4)

    def read(self, row, v_side, upstream=None, between=None):
        """READ and its fill slots.

        For a row of another slice, upstream gives DATA beats that an earlier
        slice put in the fill slots (None leaves them empty). between gives
        up to three beats for the slots ahead of the fills.
        """
        self.beat(OP_READ, read_data(row, v_side))
        gap = list(between or [])
        for slot in range(FILL_OFFSET - 1):
            if slot < len(gap):
                self.data(gap[slot])
            else:
                self.idle()
        for pair in range(pairs_of(self.model.n)):
            if upstream is not None and not self.model.owns(row):
                self.data(upstream[pair])
            else:
                self.idle()

    # Random stimulus

    def random_entry(self, wide=False):
        if wide or self.rng.random() < 0.05:
            return self.rng.choice([arith.ENTRY_MIN, arith.ENTRY_MAX, 0, -1,
                                    self.rng.randint(arith.ENTRY_MIN, arith.ENTRY_MAX)])
        return self.rng.randint(-arith.ONE, arith.ONE)

    def random_rotation(self):
        roll = self.rng.random()
        if roll < 0.08:
            return self.rng.choice([(arith.ONE, 0), (0, arith.ONE), (0, -arith.ONE),
                                    (-arith.ONE, 0), (LIMIT, LIMIT), (-LIMIT, LIMIT),
                                    (LIMIT, -LIMIT)])
        if roll < 0.12:
            return (self.rng.randint(-LIMIT, LIMIT), self.rng.randint(-LIMIT, LIMIT))
        angle = self.rng.uniform(-math.pi, math.pi)
        c = max(-LIMIT, min(LIMIT, round(math.cos(angle) * arith.ONE)))
        s = max(-LIMIT, min(LIMIT, round(math.sin(angle) * arith.ONE)))
        return c, s

    def load_all(self, m, n, wide_rows=()):
        """LOAD beats for every row of U and V, in stream order."""
        for v_side, rows in ((0, m), (1, n)):
            for row in range(rows):
                wide = (v_side, row) in wide_rows
                for pair in range(pairs_of(n)):
                    even = self.random_entry(wide)
                    odd = self.random_entry(wide) if 2 * pair + 1 < n else 0
                    self.load(row, v_side, pair, even, odd)

    def step(self, k, first=0, gap_u=1):
        c_v, s_v = self.random_rotation()
        c_u, s_u = self.random_rotation()
        self.rot(k, 1, c_v, s_v, first)
        self.idle(gap_u - 1)
        self.rot(k, 0, c_u, s_u)
        return gap_u + 1

    def sweep(self, low, high, spacing, gap_u=1):
        """Steps k = low to high - 1, each spacing cycles after the last."""
        for k in range(low, high):
            used = self.step(k, first=1 if k == low else 0, gap_u=gap_u)
            self.idle(spacing - used)

    def read_all(self, m, n, upstream_every=3):
        count = 0
        for v_side, rows in ((0, m), (1, n)):
            for row in range(rows):
                upstream = None
                if count % upstream_every == 1:
                    upstream = [self.rng.getrandbits(48) for _ in range(pairs_of(n))]
                between = None
                if count % 5 == 2:
                    between = [self.rng.getrandbits(64) for _ in range(self.rng.randint(1, 3))]
                self.read(row, v_side, upstream, between)
                count += 1

    # Output

    def write(self, path, title):
        if self.pending_fill:
            raise ValueError("fill slots beyond the end of the vectors")
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/gen_slice_cases.py: {title}\n")
            for (control, valid, op, data), (e_valid, e_op, e_data) in zip(self.stimulus, self.expected):
                stim = (control << 68) | (valid << 67) | (op << 64) | data
                want = (e_valid << 67) | (e_op << 64) | e_data
                handle.write(f"{stim:018x} {want:018x}\n")
            handle.write(f"{CONTROL_END << 68:018x} {0:018x}\n")


def update_count(m, n):
    return -(-m // NUM_SLICES) + -(-n // NUM_SLICES)


def steady_spacing(m, n):
    # A row's next update needs the write back of its last one, so long runs
    # of steps keep at least 10 cycles apart; the minimum spacing is used only
    # in bursts of two steps
    return max(update_count(m, n), 10)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def case_full(rng):
    """Full size at index 5: every row loaded, three sweeps, every row read."""
    vec = Vectors(rng)
    vec.idle(3)
    vec.cfg(128, 64, 5)
    vec.idle(2)

    # Pass-through of other beats before any BIST
    vec.status(0xA5A5_5A5A_F0F0, 0)
    vec.status(MASK48, 0)
    vec.ecc(0x1234, 0xFFFF)
    vec.data(0xDEAD_BEEF_0123_4567)
    vec.beat(OP_BIST, 0)
    vec.idle(4)

    vec.load_all(128, 64, wide_rows={(0, 5), (0, 21), (1, 13), (0, 125)})
    vec.idle(20)

    # Back-to-back steps at the minimum spacing
    spacing = update_count(128, 64)
    vec.sweep(0, 63, spacing)
    vec.sweep(0, 63, spacing, gap_u=3)
    vec.idle(10)
    vec.sweep(17, 40, spacing)
    vec.idle(100)

    vec.ecc(0, 0)
    vec.read_all(128, 64)
    vec.idle(8)

    # Rows that do not exist are left alone
    vec.cfg(29, 13, 5)
    vec.idle(4)
    vec.sweep(0, 12, steady_spacing(29, 13))
    vec.sweep(3, 9, steady_spacing(29, 13))

    # U beat six cycles behind V: the read of U local row 0 meets the
    # write of V local row 0 on one address of the same bank
    vec.sweep(0, 12, steady_spacing(29, 13), gap_u=6)
    vec.idle(60)
    vec.cfg(128, 64, 5)
    vec.idle(4)
    for row in (5, 13, 21, 29, 37, 125):
        vec.read(row, 0)
    for row in (5, 13, 21, 61):
        vec.read(row, 1)
    vec.idle(8)
    return vec


def small_config(vec, m, n, index, bursts, spacing):
    """Load, rotate and read back one small configuration."""
    vec.cfg(m, n, index)
    vec.idle(3)
    vec.load_all(m, n)
    vec.idle(16)
    high = max(1, n - 1)
    k_values = list(range(0, high)) + list(range(high - 1, -1, -1))
    position = 0
    while position < len(k_values):
        for k in k_values[position:position + bursts]:
            used = vec.step(k, first=1 if position == 0 else 0)
            vec.idle(spacing - used)
        position += bursts
        vec.idle(40)
    vec.idle(40)
    vec.read_all(m, n)
    vec.idle(8)


def case_small(rng):
    """Small sizes, unloads at n = 2 and 3, interlock on few rows."""
    vec = Vectors(rng)
    vec.idle(3)

    # Unloads of one and two pairs
    small_config(vec, 8, 2, 0, bursts=2, spacing=update_count(8, 2))
    small_config(vec, 11, 3, 2, bursts=2, spacing=update_count(11, 3))
    small_config(vec, 1, 2, 0, bursts=2, spacing=update_count(1, 2))

    # One U row and one V row a slice: every step waits on the last write
    small_config(vec, 8, 8, 0, bursts=2, spacing=update_count(8, 8))
    small_config(vec, 8, 8, 7, bursts=2, spacing=update_count(8, 8))

    # Two to seven rows a step: the forward serves a held read
    small_config(vec, 16, 16, 3, bursts=2, spacing=update_count(16, 16))
    small_config(vec, 32, 16, 1, bursts=2, spacing=update_count(32, 16))
    small_config(vec, 32, 24, 1, bursts=2, spacing=update_count(32, 24))
    small_config(vec, 40, 9, 6, bursts=2, spacing=update_count(40, 9))

    # Long runs of steps at 10 and 11 rows a step
    small_config(vec, 48, 32, 2, bursts=63, spacing=steady_spacing(48, 32))
    small_config(vec, 72, 16, 7, bursts=63, spacing=steady_spacing(72, 16))

    # Unload at n = 64 with few U rows
    small_config(vec, 9, 64, 0, bursts=63, spacing=steady_spacing(9, 64))

    # Back-to-back READs whose fill slots interleave
    vec.cfg(16, 2, 4)
    vec.idle(3)
    vec.load_all(16, 2)
    vec.idle(16)
    for row in (4, 12):
        vec.beat(OP_READ, read_data(row, 0))
    vec.idle(8)
    vec.cfg(16, 3, 4)
    vec.idle(3)
    vec.load_all(16, 3)
    vec.idle(16)
    vec.beat(OP_READ, read_data(4, 0))
    vec.idle(1)
    vec.beat(OP_READ, read_data(12, 0))
    vec.idle(12)
    return vec


def case_ecc(rng):
    """Injected single and double errors, ECC beats and their counts."""
    vec = Vectors(rng)
    vec.idle(3)
    vec.cfg(64, 16, 2)
    vec.idle(3)
    vec.ecc(0, 0)
    vec.idle(2)

    # Rows 2, 10, 18, 26 and 34 of U, rows 2 and 10 of V are this slice's
    plan = {
        (0, 2, 0): 1,
        (0, 10, 3): 1,
        (0, 18, 5): 2,
        (1, 2, 1): 1,
        (1, 10, 6): 2,
        (0, 26, 7): 1,
        (0, 7, 2): 2,
    }
    for v_side, rows in ((0, 64), (1, 16)):
        for row in range(rows):
            for pair in range(8):
                inject = plan.get((v_side, row, pair), 0)
                vec.load(row, v_side, pair, vec.random_entry(), vec.random_entry(), inject)
    vec.idle(16)
    vec.ecc(0, 0)
    vec.ecc(0xFFF0, 3)
    vec.idle(4)

    # Columns 0 and 1 use the single errors of U row 2 and V row 2
    vec.step(0, first=1)
    vec.idle(20)
    vec.ecc(0, 0)
    vec.idle(2)

    # U row 10 pair 3: k = 5 uses entry 6, then k = 6 has it clean
    vec.step(5)
    vec.idle(20)
    vec.step(6)
    vec.idle(20)

    # U row 18 pair 5 and V row 10 pair 6 stay uncorrectable at k = 10 and 12
    vec.step(10)
    vec.idle(20)
    vec.step(12)
    vec.idle(20)
    vec.step(9)
    vec.idle(20)
    vec.ecc(0, 0)
    vec.ecc(0xFFFE, 0xFFFF)
    vec.idle(4)

    # Each of k = 9 to 12 meets one of the two uncorrectable entries, so the
    # uncorrectable count passes 32 and 64
    for count in range(64):
        used = vec.step(9 + count % 4)
        vec.idle(12 - used)
        if count % 16 == 15:
            vec.idle(8)
            vec.ecc(0, 0)
            vec.ecc(0x0100, 0x0020)
            vec.idle(2)

    # Read back every row of this slice and one of another
    for row in (2, 10, 18, 26, 34, 7):
        vec.read(row, 0)
    for row in (2, 10):
        vec.read(row, 1)
    vec.idle(4)
    vec.ecc(0, 0)
    vec.ecc(0x8000, 0x0100)
    vec.idle(4)

    # Counts are cleared by reset
    vec.reset()
    vec.cfg(64, 16, 2)
    vec.idle(3)
    vec.ecc(0, 0)
    vec.ecc(0x0042, 0x0017)
    vec.status(0x1234_5678_9ABC, 0)
    vec.idle(8)
    return vec


def case_short(rng):
    """A short functional check, run after BIST."""
    vec = Vectors(rng)
    vec.idle(3)
    vec.cfg(24, 5, 1)
    vec.idle(3)
    vec.load_all(24, 5)
    vec.idle(16)
    vec.sweep(0, 4, steady_spacing(24, 5))
    vec.idle(60)
    vec.read_all(24, 5)
    vec.ecc(0, 0)
    vec.idle(8)
    return vec


def case_bypass(rng):
    """Scan test mode: reads return each bank's last written word."""
    vec = Vectors(rng)
    vec.idle(3)
    vec.reset(test_mode=1)
    vec.cfg(40, 4, 3)
    vec.idle(3)
    vec.read(3, 0)
    vec.idle(4)

    # The last bank 0 word carries a single error, corrected on every read
    vec.load_all(40, 4)
    vec.load(11, 0, 0, vec.random_entry(), vec.random_entry(), inject=1)
    vec.idle(8)
    for row in (3, 11, 19, 27, 35, 5):
        vec.read(row, 0)
    vec.read(3, 1)
    vec.idle(4)
    vec.ecc(0, 0)

    # A LOAD to one bank leaves the other bank's word as it was
    vec.load(19, 1, 1, vec.random_entry(), vec.random_entry())
    vec.idle(8)
    vec.read(27, 0)
    vec.ecc(0x0010, 0)
    vec.idle(4)

    # Out of scan test the macros return what the LOADs wrote
    vec.reset(test_mode=0)
    vec.cfg(40, 4, 3)
    vec.idle(3)
    for row in (3, 11, 19, 35):
        vec.read(row, 0)
    vec.read(3, 1)
    vec.idle(4)
    vec.ecc(0, 0)
    vec.idle(8)
    return vec


CASES = {
    "full": case_full,
    "small": case_small,
    "ecc": case_ecc,
    "short": case_short,
    "bypass": case_bypass,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.normpath(os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, build in CASES.items():
        vec = build(random.Random(f"{args.seed}:{name}"))
        path = os.path.join(args.out, f"slice_{name}.hex")
        vec.write(path, f"slice case {name}, seed {args.seed}")
        print(f"{path}: {len(vec.stimulus)} cycles")


if __name__ == "__main__":
    main()
