# ------------------------------------------------------------------------------
# chase_programs.py
# Operation lists of the chase engine programs
# ------------------------------------------------------------------------------

# Every entry is one operation of the engine, in dataflow order.
#
#   ("F",    dst, a, b, c, flags)    dst = (+-a*b) + (+-c), one rounding
#   ("PAIR", dx, dy, x, y, e)        pair scaled by 2**-E, E saved in e
#   ("UP",   dst, x, (e, ...))       x * 2**(sum of E), zero if a pair was zero
#   ("DOWN", dst, x, e)              x * 2**-E
#   ("EMAX", e, x, first)            E = max exponent, restarted when first
#   ("SEED", x)                      table lookup into TA, TB, TM
#   ("RD",   dd, de, addr)           word read, d and e halves
#   ("WR",   half, addr, x)          half-word write, half is "d" or "e"
#   ("ROT",  side, c, s)             ROT beat, side "V" or "U"
#   ("ZTEST", cond, mu, p)           cond = mu <= p * 2**-24
#
# FMA flags: n negates the product, m negates the addend, h halves a,
# s replaces b by 1.0 with b's sign, a takes the magnitude of a.
# A trailing predicate selects an operation for some steps only:
# "notfirst" (k > lo) and "last" (k = hi - 1), or, in the shift program,
# for one kind of sweep: "zero" and "shifted".

CARRIED = ("fn", "gn", "dkn", "ekn", "ocn", "osn")
PREDICATES = ("notfirst", "last", "zero", "shifted")


def parse(op):
    """Operation as a dict: kind, dst, src, flags, pred and extra fields."""
    kind = op[0]
    pred = None
    if kind == "F":
        dst, a, b, c, flags = op[1:6]
        pred = op[6] if len(op) > 6 else None
        return {"kind": kind, "dst": [dst], "src": [a, b, c], "flags": flags, "pred": pred}
    if kind == "PAIR":
        return {"kind": kind, "dst": [op[1], op[2]], "src": [op[3], op[4]], "ereg": op[5],
                "pred": None}
    if kind == "UP":
        pred = op[4] if len(op) > 4 else None
        return {"kind": kind, "dst": [op[1]], "src": [op[2]], "eregs": op[3], "pred": pred}
    if kind == "DOWN":
        return {"kind": kind, "dst": [op[1]], "src": [op[2]], "ereg": op[3], "pred": None}
    if kind == "EMAX":
        return {"kind": kind, "dst": [], "src": [op[2]], "ereg": op[1], "restart": op[3],
                "pred": None}
    if kind == "SEED":
        return {"kind": kind, "dst": ["TA", "TB", "TM"], "src": [op[1]], "pred": None}
    if kind == "RD":
        return {"kind": kind, "dst": [op[1], op[2]], "src": [], "addr": op[3], "pred": None}
    if kind == "WR":
        pred = op[4] if len(op) > 4 else None
        return {"kind": kind, "dst": [], "src": [op[3]], "half": op[1], "addr": op[2],
                "pred": pred}
    if kind == "ROT":
        return {"kind": kind, "dst": [], "src": [op[2], op[3]], "side": op[1], "pred": None}
    if kind == "ZTEST":
        return {"kind": kind, "dst": [op[1]], "src": [op[2], op[3]], "pred": None}
    raise ValueError(f"unknown operation {kind}")


def rsqrt(dst, x, tag):
    y0 = "y0" + tag
    product = "ya" + tag
    residual = "yr" + tag
    return [
        ("SEED", x),
        ("F", y0, "TB", "TM", "TA", ""),
        ("F", product, x, y0, "ZERO", ""),
        ("F", residual, product, y0, "ONE", "n"),
        ("F", dst, y0, residual, y0, "h"),
    ]


# ------------------------------------------------------------------------------
# Shift of one block, once per sweep
# ------------------------------------------------------------------------------

SHIFT = (
    [
        ("RD", "dlo", "elo", "lo"),
        ("RD", "ta", "tb", "hi-1"),
        ("RD", "tc", "tcx", "hi"),
        ("RD", "tzx", "tz", "hi-2"),
        ("EMAX", "ES", "dlo", True),
        ("EMAX", "ES", "elo", False),
        ("EMAX", "ES", "ta", False),
        ("EMAX", "ES", "tb", False),
        ("EMAX", "ES", "tc", False),
        ("EMAX", "ES", "tz", False),
        ("DOWN", "sdlo", "dlo", "ES"),
        ("DOWN", "selo", "elo", "ES"),
        ("DOWN", "sa", "ta", "ES"),
        ("DOWN", "sb", "tb", "ES"),
        ("DOWN", "sc", "tc", "ES"),
        ("DOWN", "sz", "tz", "ES"),
        ("F", "zz", "sz", "sz", "ZERO", ""),
        ("F", "t11", "sa", "sa", "zz", ""),
        ("F", "bb", "sb", "sb", "ZERO", ""),
        ("F", "t22", "sc", "sc", "bb", ""),
        ("F", "t12", "sa", "sb", "ZERO", ""),
        ("F", "diff", "t11", "ONE", "t22", "m"),
        ("F", "delta", "diff", "HALF", "ZERO", ""),
        ("F", "tq", "t12", "t12", "ZERO", ""),
        ("F", "rho2", "delta", "delta", "tq", ""),
    ]
    + rsqrt("yrho", "rho2", "p")
    + [
        ("F", "rho", "rho2", "yrho", "ZERO", ""),
        ("F", "den", "delta", "ONE", "rho", "a"),
        ("F", "den2", "den", "den", "ZERO", ""),
    ]
    + rsqrt("yden", "den2", "q")
    + [
        ("F", "ratio", "tq", "yden", "ZERO", ""),
        ("F", "mu", "ratio", "delta", "t22", "ns"),
        ("F", "plo", "sdlo", "sdlo", "ZERO", ""),
        ("ZTEST", "zero", "mu", "plo"),
        ("F", "fn", "sdlo", "sdlo", "mu", "m", "shifted"),
        ("F", "gn", "sdlo", "selo", "ZERO", "", "shifted"),
        ("F", "dkn", "dlo", "ONE", "ZERO", "", "shifted"),
        ("F", "ekn", "elo", "ONE", "ZERO", "", "shifted"),
        ("F", "fn", "dlo", "ONE", "ZERO", "", "zero"),
        ("F", "gn", "elo", "ONE", "ZERO", "", "zero"),
        ("F", "ocn", "ONE", "ONE", "ZERO", "", "zero"),
    ]
)

# ------------------------------------------------------------------------------
# Shifted step on columns k and k+1
# ------------------------------------------------------------------------------

# Carried from step to step in the same registers: fn and gn (pair of the
# right rotation), dkn and ekn (row k after the previous step).
STEP = (
    [
        ("RD", "dk1", "ek1", "k+1"),
        ("PAIR", "fs", "gs", "fn", "gn", "ER"),
        ("F", "q1", "gs", "ekn", "ZERO", ""),
        ("F", "q", "fs", "dkn", "q1", ""),
        ("F", "w", "gs", "dk1", "ZERO", ""),
        ("F", "u1", "gs", "dkn", "ZERO", ""),
        ("F", "u", "fs", "ekn", "u1", "m"),
        ("F", "v", "fs", "dk1", "ZERO", ""),
        ("F", "gg", "gs", "gs", "ZERO", ""),
        ("F", "nr", "fs", "fs", "gg", ""),
    ]
    + rsqrt("yr", "nr", "r")
    + [
        ("PAIR", "qs", "ws", "q", "w", "EL"),
        ("F", "ww", "ws", "ws", "ZERO", ""),
        ("F", "nl", "qs", "qs", "ww", ""),
    ]
    + rsqrt("yl", "nl", "l")
    + [
        ("F", "cr", "fs", "yr", "ZERO", ""),
        ("F", "sr", "gs", "yr", "ZERO", ""),
        ("ROT", "V", "cr", "sr"),
        ("F", "cl", "qs", "yl", "ZERO", ""),
        ("F", "sl", "ws", "yl", "ZERO", ""),
        ("ROT", "U", "cl", "sl"),
        ("F", "dk1p", "yr", "v", "ZERO", ""),
        ("F", "ekp", "yr", "u", "ZERO", ""),
        ("F", "t1", "ws", "dk1p", "ZERO", ""),
        ("F", "t", "qs", "ekp", "t1", ""),
        ("F", "fn", "yl", "t", "ZERO", ""),
        ("F", "pg", "ws", "ek1", "ZERO", ""),
        ("F", "gn", "yl", "pg", "ZERO", ""),
        ("F", "pe", "qs", "ek1", "ZERO", ""),
        ("F", "ekn", "yl", "pe", "ZERO", ""),
        ("F", "h1", "ws", "ekp", "ZERO", ""),
        ("F", "h", "qs", "dk1p", "h1", "m"),
        ("F", "dkn", "yl", "h", "ZERO", ""),
        ("F", "m1", "nl", "yl", "ZERO", ""),
        ("F", "m2", "m1", "yr", "ZERO", ""),
        ("UP", "dout", "m2", ("EL",)),
        ("WR", "d", "k", "dout"),
        ("F", "rr", "nr", "yr", "ZERO", "", "notfirst"),
        ("UP", "eout", "rr", ("ER",), "notfirst"),
        ("WR", "e", "k-1", "eout", "notfirst"),
        ("WR", "e", "k", "fn", "last"),
        ("WR", "d", "k+1", "dkn", "last"),
    ]
)


# ------------------------------------------------------------------------------
# Zero-shift step on columns k and k+1
# ------------------------------------------------------------------------------

# Carried from step to step: fn (d_k times the previous right cosine),
# gn (e_k), ocn and osn (previous left rotation).
ZSTEP = (
    [
        ("RD", "dk1", "ek1", "k+1"),
        ("PAIR", "fs", "gs", "fn", "gn", "ER"),
        ("F", "gg", "gs", "gs", "ZERO", ""),
        ("F", "nr", "fs", "fs", "gg", ""),
        ("F", "wt", "dk1", "gs", "ZERO", ""),
        ("DOWN", "w", "wt", "ER"),
    ]
    + rsqrt("yr", "nr", "r")
    + [
        ("F", "q", "ocn", "nr", "ZERO", ""),
        ("PAIR", "qs", "ws", "q", "w", "EL"),
        ("F", "ww", "ws", "ws", "ZERO", ""),
        ("F", "nl", "qs", "qs", "ww", ""),
    ]
    + rsqrt("yl", "nl", "l")
    + [
        ("F", "cr", "fs", "yr", "ZERO", ""),
        ("F", "sr", "gs", "yr", "ZERO", ""),
        ("ROT", "V", "cr", "sr"),
        ("F", "fn", "cr", "dk1", "ZERO", ""),
        ("F", "gn", "ek1", "ONE", "ZERO", ""),
        ("F", "rr", "nr", "yr", "ZERO", "", "notfirst"),
        ("UP", "rt", "rr", ("ER",), "notfirst"),
        ("F", "eout", "osn", "rt", "ZERO", "", "notfirst"),
        ("WR", "e", "k-1", "eout", "notfirst"),
        ("F", "ocn", "qs", "yl", "ZERO", ""),
        ("F", "osn", "ws", "yl", "ZERO", ""),
        ("ROT", "U", "ocn", "osn"),
        ("F", "m1", "nl", "yl", "ZERO", ""),
        ("F", "m2", "m1", "yr", "ZERO", ""),
        ("UP", "dout", "m2", ("EL", "ER")),
        ("WR", "d", "k", "dout"),
        ("F", "dhi", "fn", "ocn", "ZERO", "", "last"),
        ("F", "ehi", "fn", "osn", "ZERO", "", "last"),
        ("WR", "d", "k+1", "dhi", "last"),
        ("WR", "e", "k", "ehi", "last"),
    ]
)

