# ------------------------------------------------------------------------------
# ulithi_model.py
# Whole-block model from input beats to output beats
# ------------------------------------------------------------------------------

import sys

import chase
import fp32
import slice_arith

COUNT_LIMIT = 0xFFFF


def signed24(code):
    code &= 0xFFFFFF
    return code - (1 << 24) if code & 0x800000 else code


def nonfinite(b_words, n):
    """STATUS.INVALID: an infinity or NaN in any d_i or in e_i below n - 1."""
    for index, word in enumerate(b_words[:n]):
        if fp32.field_of(word) == 0xFF:
            return True
        if index < n - 1 and fp32.field_of(word >> 32) == 0xFF:
            return True
    return False


# ------------------------------------------------------------------------------
# Problem
# ------------------------------------------------------------------------------

class Problem:
    def __init__(self, m, n, sweep_limit, tol, inject=(0, 0), smin_test=False):
        self.m = m
        self.smin_test = smin_test
        self.n = n
        self.pairs = (n + 1) // 2
        self.sweep_limit = sweep_limit
        self.tol = tol
        self.inject = inject

    def input_beats(self, b_words, u_rows, v_rows):
        """Input stream beats (tlast, tdata) from B words and Q1.22 rows."""
        beats = []
        for index, word in enumerate(b_words):
            beats.append((1 if index == self.n - 1 else 0, word))
        for rows, count in ((u_rows, self.m), (v_rows, self.n)):
            for row in range(count):
                for pair in range(self.pairs):
                    low = rows[row][2 * pair] & 0xFFFFFF
                    high = rows[row][2 * pair + 1] & 0xFFFFFF if 2 * pair + 1 < self.n else 0
                    last = row == count - 1 and pair == self.pairs - 1
                    beats.append((1 if last else 0, (high << 24) | low))
        return beats

    def _injection(self, is_v, row, pair):
        for word in self.inject:
            if not (word >> 14) & 1:
                continue
            if (word & 0x1F) == pair and ((word >> 5) & 0x7F) == row and ((word >> 12) & 1) == is_v:
                return 2 if (word >> 13) & 1 else 1
        return 0

    def run(self, beats):
        """Output beats and status from the input beats."""
        n = self.n
        m = self.m
        b_words = [beats[i][1] for i in range(n)]
        invalid = nonfinite(b_words, n)
        position = n
        store = {0: [], 1: []}
        for is_v, count in ((0, m), (1, n)):
            for row in range(count):
                codes = []
                for pair in range(self.pairs):
                    data = beats[position][1]
                    position += 1
                    code_even = slice_arith.ecc_encode(signed24(data))
                    code_odd = slice_arith.ecc_encode(signed24(data >> 24))
                    kind = self._injection(is_v, row, pair)
                    if kind == 1:
                        code_even ^= 1
                    elif kind == 2:
                        code_even ^= 3
                    codes.extend([code_even, code_odd])
                store[is_v].append(codes)

        result = chase.run_chase(b_words, n, self.tol, self.sweep_limit, self.smin_test)
        corrected = 0
        uncorrectable = 0

        # Row updates
        for rot in result["rotations"]:
            k = rot["k"]
            c = signed24(rot["c"])
            s = signed24(rot["s"])
            for codes in store[rot["V"]]:
                x, status_x = slice_arith.ecc_decode(codes[k])
                y, status_y = slice_arith.ecc_decode(codes[k + 1])
                for status in (status_x, status_y):
                    if status == 1:
                        corrected += 1
                    elif status == 2:
                        uncorrectable += 1
                if status_x == 2 or status_y == 2:
                    continue
                x2, y2 = slice_arith.rotate(x, y, c, s)
                codes[k] = slice_arith.ecc_encode(x2)
                codes[k + 1] = slice_arith.ecc_encode(y2)

        # Unload
        out = []
        sigmas = result["sigmas"]
        for pair in range(self.pairs):
            high = sigmas[2 * pair + 1] if 2 * pair + 1 < n else 0
            out.append((1 if pair == self.pairs - 1 else 0, (high << 32) | sigmas[2 * pair]))
        signs = result["signs"]
        final = {0: [], 1: []}
        for is_v, count in ((0, m), (1, n)):
            for row in range(count):
                codes = store[is_v][row]
                entries = []
                for column in range(n):
                    value, status = slice_arith.ecc_decode(codes[column])
                    if status == 1:
                        corrected += 1
                    elif status == 2:
                        uncorrectable += 1
                        value = signed24(codes[column])
                    if is_v and (signs >> column) & 1:
                        value = min(-value, (1 << 23) - 1)
                    entries.append(value)
                final[is_v].append(entries)
                for pair in range(self.pairs):
                    low = entries[2 * pair] & 0xFFFFFF
                    high = entries[2 * pair + 1] & 0xFFFFFF if 2 * pair + 1 < n else 0
                    last = row == count - 1 and pair == self.pairs - 1
                    out.append((1 if last else 0, (high << 24) | low))

        corrected = min(corrected, COUNT_LIMIT)
        uncorrectable = min(uncorrectable, COUNT_LIMIT)
        status = (1 if result["limit_hit"] else 0) | (2 if uncorrectable else 0) | (4 if invalid else 0)
        return {
            "beats": out,
            "status": status,
            "sweeps": result["sweeps"],
            "ecc": (uncorrectable << 16) | corrected,
            "chase": result,
            "u": final[0],
            "v": final[1],
        }


# ------------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------------

def self_check():
    """INVALID, status bit 2, on small problems with special B entries."""
    one = fp32.ONE
    half = fp32.HALF
    cases = (
        ("+inf in d_0", [0x7F800000, one, one, one], [half, half, half, 0], True),
        ("-inf in d_3", [one, one, one, 0xFF800000], [half, half, half, 0], True),
        ("NaN in e_1", [one, one, one, one], [half, 0x7FC00000, half, 0], True),
        ("NaN 7f800001 in e_2", [one, one, one, one], [half, half, 0x7F800001, 0], True),
        ("+inf in e_3 = e_(n-1)", [one, one, one, one], [0, 0, 0, 0x7F800000], False),
        ("NaN in e_3 = e_(n-1)", [one, one, one, one], [0, 0, 0, 0x7FC00000], False),
        ("largest finite in d and e", [0x7F7FFFFF, one, 0xFF7FFFFF, one], [0x7F7FFFFF, half, 0xFF7FFFFF, 0], False),
        ("subnormals in d and e", [0x00000001, one, 0x007FFFFF, one], [0x00000001, 0x807FFFFF, half, 0], False),
    )
    identity = [[0x400000 if row == column else 0 for column in range(4)] for row in range(4)]
    failures = 0
    for name, d, e, expected in cases:
        problem = Problem(4, 4, 2, 0x35000000)
        words = [(e[index] << 32) | d[index] for index in range(4)]
        outcome = problem.run(problem.input_beats(words, identity, identity))
        flag = bool(outcome["status"] & 4)
        verdict = "ok" if flag == expected and nonfinite(words, 4) == expected else "FAIL"
        failures += verdict != "ok"
        print(f"{verdict:4s} {name:28s} INVALID {int(flag)}, status {outcome['status']}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(self_check())
