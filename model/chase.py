# ------------------------------------------------------------------------------
# chase.py
# Sweep sequencer of the chase engine, bit-exact
# ------------------------------------------------------------------------------

import fp32
import quant
import rsqrt_table
import smin_estimate
from chase_programs import SHIFT, STEP, ZSTEP, parse

CONSTANTS = {"ZERO": fp32.ZERO, "ONE": fp32.ONE, "HALF": fp32.HALF}


class Chase:
    """Chase engine state: B words in the bd_ram image and the sweep loop."""

    def __init__(self, words, n, tol, sweep_limit, smin_test=False):
        self.n = n
        self.smin_test = smin_test
        self.estimate = None
        self.tol = tol & fp32.MASK
        self.sweep_limit = sweep_limit
        self.d = [fp32.flush(w & fp32.MASK) for w in words[:n]]
        self.e = [fp32.flush((w >> 32) & fp32.MASK) for w in words[:n]]
        self.e[n - 1] = fp32.ZERO
        self.rotations = []
        self.sweeps = 0
        self.limit_hit = False
        self.steps = 0
        self.zero_steps = 0
        self.blocks = 0
        self.history = []
        self.floor = self._floor()

    # --------------------------------------------------------------------------
    # Convergence test
    # --------------------------------------------------------------------------

    def _floor(self):
        top = 0
        for index in range(self.n):
            top = max(top, fp32.field_of(self.d[index]))
            if index < self.n - 1:
                top = max(top, fp32.field_of(self.e[index]))
        if top == 0:
            return fp32.ZERO
        return fp32.scale(self.tol, top - 127 - 23)

    def converge(self):
        """Zero every converged e_i; return the list of nonzero flags."""
        active = []
        estimate = smin_estimate.Estimate(self.d[0])
        for index in range(self.n - 1):
            e = self.e[index]
            low = self.d[index]
            high = self.d[index + 1]
            smaller = low if fp32.absolute(low) <= fp32.absolute(high) else high
            limit = fp32.fma(self.tol, fp32.absolute(smaller), fp32.ZERO)
            magnitude = fp32.absolute(e)
            done = (fp32.field_of(e) == 0
                    or fp32.compare_le(magnitude, limit)
                    or fp32.compare_le(magnitude, self.floor))
            estimate.step(e, high, done)
            if done:
                self.e[index] = fp32.ZERO
            active.append(not done)
        self.estimate = estimate
        return active

    # --------------------------------------------------------------------------
    # Program interpreter
    # --------------------------------------------------------------------------

    def _address(self, name, k, lo, hi):
        return {"k-1": k - 1, "k": k, "k+1": k + 1, "lo": lo,
                "hi-1": hi - 1, "hi": hi, "hi-2": hi - 2}[name]

    def run_program(self, program, regs, k, lo, hi):
        exps = regs["_exp"]
        def active(pred):
            if pred == "notfirst":
                return k != lo
            if pred == "last":
                return k == hi - 1
            if pred == "zero":
                return bool(regs["zero"])
            if pred == "shifted":
                return not regs["zero"]
            return True

        def get(name):
            if name in CONSTANTS:
                return CONSTANTS[name]
            return regs[name]

        for op in map(parse, program):
            if not active(op["pred"]):
                continue
            kind = op["kind"]
            if kind == "F":
                flags = op["flags"]
                va, vb, vc = (get(x) for x in op["src"])
                if "a" in flags:
                    va = fp32.absolute(va)
                if "h" in flags:
                    va = fp32.halve(va)
                if "s" in flags:
                    vb = fp32.sign_one(vb)
                regs[op["dst"][0]] = fp32.fma(va, vb, vc, "n" in flags, "m" in flags)
            elif kind == "PAIR":
                sx, sy, shift, is_zero = fp32.pair_scale(*(get(x) for x in op["src"]))
                regs[op["dst"][0]] = sx
                regs[op["dst"][1]] = sy
                exps[op["ereg"]] = (shift, is_zero)
            elif kind == "UP":
                shift = sum(exps[r][0] for r in op["eregs"])
                is_zero = any(exps[r][1] for r in op["eregs"])
                value = get(op["src"][0])
                regs[op["dst"][0]] = fp32.ZERO if is_zero else fp32.scale(value, shift)
            elif kind == "DOWN":
                regs[op["dst"][0]] = fp32.scale(get(op["src"][0]), -exps[op["ereg"]][0])
            elif kind == "EMAX":
                field = fp32.field_of(get(op["src"][0]))
                name = op["ereg"]
                top = max(0 if op["restart"] else exps[name + ".field"], field)
                exps[name + ".field"] = top
                exps[name] = (top - 127 if top else 0, top == 0)
            elif kind == "SEED":
                regs["TA"], regs["TB"], regs["TM"] = rsqrt_table.seed_operands(get(op["src"][0]))
            elif kind == "RD":
                address = self._address(op["addr"], k, lo, hi)
                if op["addr"] == "hi-2" and address < lo:
                    word_d, word_e = fp32.ZERO, fp32.ZERO
                else:
                    word_d, word_e = self.d[address], self.e[address]
                regs[op["dst"][0]] = word_d
                regs[op["dst"][1]] = word_e
            elif kind == "WR":
                address = self._address(op["addr"], k, lo, hi)
                value = get(op["src"][0])
                if op["half"] == "d":
                    self.d[address] = value
                else:
                    self.e[address] = value
            elif kind == "ROT":
                c_value, s_value = (get(x) for x in op["src"])
                self.rotations.append({
                    "k": k,
                    "V": 1 if op["side"] == "V" else 0,
                    "first": 1 if k == lo else 0,
                    "c": quant.to_q122(c_value),
                    "s": quant.to_q122(s_value),
                    "cf": c_value,
                    "sf": s_value,
                })
            elif kind == "ZTEST":
                mu, p = (get(x) for x in op["src"])
                zero = fp32.compare_le(mu, fp32.scale(p, -24))
                if self.smin_test:
                    zero = zero or self.estimate.zero_shift(self.tol, self.n)
                regs[op["dst"][0]] = zero

    # --------------------------------------------------------------------------
    # Sweeps
    # --------------------------------------------------------------------------

    def sweep(self, active):
        """One implicit QR sweep over the bottom unreduced block."""
        hi = max(index for index, flag in enumerate(active) if flag) + 1
        lo = hi - 1
        while lo > 0 and active[lo - 1]:
            lo -= 1
        self.blocks += 1
        regs = {"_exp": {}}
        self.run_program(SHIFT, regs, lo, lo, hi)
        zero = regs["zero"]
        program = ZSTEP if zero else STEP
        for k in range(lo, hi):
            self.run_program(program, regs, k, lo, hi)
            self.steps += 1
            if zero:
                self.zero_steps += 1
        self.history.append((lo, hi, zero))

    def run(self):
        while True:
            active = self.converge() if self.n > 1 else []
            if not any(active):
                self.limit_hit = False
                break
            if self.sweeps == self.sweep_limit:
                self.limit_hit = True
                break
            self.sweep(active)
            self.sweeps += 1
        signs = 0
        sigmas = []
        for index in range(self.n):
            value = self.d[index]
            if fp32.sign_of(value) and fp32.field_of(value) != 0:
                signs |= 1 << index
            sigmas.append(fp32.absolute(value) if fp32.field_of(value) else fp32.ZERO)
        return {"sigmas": sigmas, "d": list(self.d), "e": list(self.e), "signs": signs, "sweeps": self.sweeps,
                "limit_hit": self.limit_hit, "rotations": self.rotations,
                "steps": self.steps, "zero_steps": self.zero_steps,
                "blocks": self.blocks, "history": self.history}


def run_chase(words, n, tol, sweep_limit, smin_test=False):
    return Chase(words, n, tol, sweep_limit, smin_test).run()
