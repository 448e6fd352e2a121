#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chase_ucode.py
# Schedule and register allocation of the chase programs
# ------------------------------------------------------------------------------

import argparse
import os
import sys

from chase_programs import CARRIED, SHIFT, STEP, ZSTEP, parse

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_RTL = os.path.join(HERE, "..", "rtl", "chase_ucode.v")

FMA_LATENCY = 4
XU_LATENCY = 1
SEED_LATENCY = 1
READ_LATENCY = 4

# Register file sizes, as built in chase_ctrl
G_REGS = 16
X_PAIRS = 4
M_PAIRS = 4

OPERAND = {"TA": 40, "TB": 41, "TM": 42, "ZERO": 43, "ONE": 44, "HALF": 45}
PREDICATE = {None: 0, "notfirst": 1, "last": 2, "zero": 3, "shifted": 4}
ADDRESS = {"k-1": 0, "k": 1, "k+1": 2, "lo": 3, "hi-1": 4, "hi": 5, "hi-2": 6}
XU_OP = {"PAIR": 0, "UP": 1, "DOWN": 2, "EMAX": 3, "ZTEST": 4}
EREG = {"ER": 0, "EL": 1, "ES": 2}
PINNED = {"fn": 0, "gn": 1, "dkn": 2, "ocn": 2, "ekn": 3, "osn": 3}

UNIT = {"F": "fma", "PAIR": "xu", "UP": "xu", "DOWN": "xu", "EMAX": "xu", "ZTEST": "xu",
        "SEED": "seed", "RD": "read"}
LATENCY = {"fma": FMA_LATENCY, "xu": XU_LATENCY, "seed": SEED_LATENCY, "read": READ_LATENCY}


class ScheduleError(Exception):
    pass


# ------------------------------------------------------------------------------
# Dependencies
# ------------------------------------------------------------------------------

def analyse(program):
    """Operations with their producers, and the WR and ROT tags."""
    ops = []
    tags = []
    last_writer = {}
    for raw in program:
        op = parse(raw)
        if op["kind"] in ("WR", "ROT"):
            tags.append(op)
            continue
        op["index"] = len(ops)
        op["producers"] = []
        op["carried_reads"] = []
        for name in op["src"]:
            if name in OPERAND and name not in ("TA", "TB", "TM"):
                continue
            if name in last_writer:
                op["producers"].append(last_writer[name])
            else:
                op["carried_reads"].append(name)
        op["ereg_writers"] = []
        if op["kind"] in ("UP", "DOWN", "EMAX"):
            eregs = op.get("eregs") or (op["ereg"],)
            for ereg in eregs:
                if ereg in last_writer and not (op["kind"] == "EMAX" and op["restart"]):
                    op["producers"].append(last_writer[ereg])
                    op["ereg_writers"].append(last_writer[ereg])
        if op["pred"] in ("zero", "shifted"):
            op["producers"].append(last_writer["zero"])
        for name in op["dst"]:
            last_writer[name] = op["index"]
        if op["kind"] in ("PAIR", "EMAX"):
            last_writer[op["ereg"]] = op["index"]
        ops.append(op)

    # Readers of each value, for the write-after-read order
    for op in ops:
        op["readers_before"] = []
    seen_readers = {}
    for op in ops:
        for name in op["dst"]:
            op["readers_before"].extend(seen_readers.get(name, []))
            seen_readers[name] = []
        for name in op["src"]:
            seen_readers.setdefault(name, []).append(op["index"])

    # Attach WR and ROT to the operation that produces their value
    for tag in tags:
        name = tag["src"][0] if tag["kind"] == "WR" else None
        if tag["kind"] == "WR":
            producer = _latest_writer(ops, name)
            ops[producer].setdefault("writes", []).append(tag)
        else:
            for role, name in zip(("c", "s"), tag["src"]):
                producer = _latest_writer(ops, name)
                ops[producer]["rot"] = (role, tag["side"])
    return ops


def _latest_writer(ops, name):
    for op in reversed(ops):
        if name in op["dst"]:
            return op["index"]
    raise ScheduleError(f"no producer for {name}")


# ------------------------------------------------------------------------------
# Modulo list scheduling
# ------------------------------------------------------------------------------

def heights(ops):
    """Longest latency path to any sink, and to a carried value."""
    height = [0] * len(ops)
    carried = [-1] * len(ops)
    for op in reversed(ops):
        latency = LATENCY[UNIT[op["kind"]]]
        best = latency
        best_carried = latency if set(op["dst"]) & set(CARRIED) else -1
        for other in ops[op["index"] + 1:]:
            if op["index"] in other["producers"]:
                best = max(best, latency + height[other["index"]])
                if carried[other["index"]] >= 0:
                    best_carried = max(best_carried, latency + carried[other["index"]])
        height[op["index"]] = best
        carried[op["index"]] = best_carried
    return [(c, h) for c, h in zip(carried, height)]


def exponent_readers(ops):
    """For each operation, the exponent readers below it and the path latency."""
    below = [dict() for _ in ops]
    for op in reversed(ops):
        index = op["index"]
        if op["ereg_writers"] and op["kind"] in ("UP", "DOWN"):
            below[index][index] = 0
        latency = LATENCY[UNIT[op["kind"]]]
        for other in ops[index + 1:]:
            if index in other["producers"]:
                for reader, path in below[other["index"]].items():
                    below[index][reader] = max(below[index].get(reader, 0), latency + path)
    return below


def schedule(ops, period, start=0):
    """Issue cycle of every operation; period None means straight-line."""
    height = heights(ops)
    below = exponent_readers(ops) if period else [dict() for _ in ops]
    issue = {}
    busy = {}
    write_busy = set()
    horizon = 400
    pending = set(range(len(ops)))
    for cycle in range(start, horizon):
        slot = cycle % period if period else cycle
        ready = []
        for index in pending:
            op = ops[index]
            if any(p not in issue for p in op["producers"]):
                continue
            if any(r not in issue for r in op["readers_before"]):
                continue
            earliest = max([issue[p] + LATENCY[UNIT[ops[p]["kind"]]] for p in op["producers"]]
                           + [start])
            latency = LATENCY[UNIT[op["kind"]]]
            for reader in op["readers_before"]:
                earliest = max(earliest, issue[reader] - latency + 1)
            if earliest <= cycle:
                ready.append(index)
        def priority(i):
            if height[i][0] >= 0:
                return (0, -height[i][0], i)
            # ER and EL alternate between two registers by step parity, so
            # each is rewritten two periods after its PAIR
            latest = None
            for reader, path in below[i].items():
                writers = ops[reader]["ereg_writers"]
                if all(w in issue for w in writers):
                    limit = 2 * period + min(issue[w] for w in writers) - path
                    latest = limit if latest is None else min(latest, limit)
            # A value read more than a period after it is written would
            # need a second register
            for producer in ops[i]["producers"]:
                if ops[producer]["kind"] in ("F", "PAIR", "UP", "DOWN", "RD"):
                    limit = issue[producer] + LATENCY[UNIT[ops[producer]["kind"]]] + period - 1
                    latest = limit if latest is None else min(latest, limit)
            if latest is not None and latest - cycle < period // 2:
                return (1, latest, i)
            sources = [issue[p] + LATENCY[UNIT[ops[p]["kind"]]] for p in ops[i]["producers"]]
            return (2, min(sources) if sources else 0, i)

        ready.sort(key=priority)
        for index in ready:
            op = ops[index]
            unit = UNIT[op["kind"]]
            if (unit, slot) in busy:
                continue
            if op.get("writes"):
                done = cycle + (FMA_LATENCY if unit == "fma" else 0)
                write_slot = done % period if period else done
                if write_slot in write_busy:
                    continue
                write_busy.add(write_slot)
            busy[(unit, slot)] = index
            issue[index] = cycle
            pending.discard(index)
        if not pending:
            break
    if pending:
        raise ScheduleError("operations left unscheduled")
    return issue


def ready_time(op, issue):
    return issue[op["index"]] + LATENCY[UNIT[op["kind"]]]


def check_loop(ops, issue, period):
    """Carried values, stages and ROT order of a loop program."""
    problems = []
    for name in CARRIED:
        writers = [op for op in ops if name in op["dst"]]
        readers = [op for op in ops if name in op["carried_reads"]]
        if not writers or not readers:
            continue
        ready = max(ready_time(op, issue) for op in writers)
        first_read = min(issue[op["index"]] for op in readers)
        last_read = max(issue[op["index"]] for op in readers)
        if ready > period + first_read:
            problems.append(f"{name} ready at {ready}, read again at {period + first_read}")
        if ready <= last_read:
            problems.append(f"{name} overwritten at {ready} before its read at {last_read}")
    for op in ops:
        if issue[op["index"]] >= 2 * period:
            problems.append(f"operation {op['dst']} beyond two periods")
    for op in ops:
        for writer in op["ereg_writers"]:
            if issue[op["index"]] > 2 * period + issue[writer]:
                problems.append(f"{op['dst']} reads an exponent after its next write")
    for op in ops:
        if op["kind"] == "F" and op["src"][0] == "TB":
            seed_time = max(issue[p] for p in op["producers"] if ops[p]["kind"] == "SEED")
            if issue[op["index"]] != seed_time + 1:
                problems.append(f"{op['dst']} does not follow its table lookup")
    rot = {}
    for op in ops:
        if "rot" in op:
            role, side = op["rot"]
            rot.setdefault(side, []).append(issue[op["index"]] + FMA_LATENCY - 1)
    for op in ops:
        if "rot" in op and op["rot"][0] == "s":
            partner = [o for o in ops if o.get("rot") == ("c", op["rot"][1])][0]
            if issue[partner["index"]] >= issue[op["index"]]:
                problems.append(f"{op['rot'][1]} sine completes before its cosine")
    if rot:
        if max(rot["V"]) >= min(rot["U"]):
            problems.append("U coefficients complete before V")
        if max(rot["U"]) >= period + min(rot["V"]):
            problems.append("U beat later than the next step's V beat")
    return problems


# ------------------------------------------------------------------------------
# Register allocation
# ------------------------------------------------------------------------------

def register_class(op):
    kind = op["kind"]
    if kind == "F":
        return "G"
    if kind == "PAIR":
        return "XP"
    if kind in ("UP", "DOWN"):
        return "XA"
    if kind == "RD":
        return "M"
    return None


def lifetimes(ops, issue, period):
    """Occupancy [start, end] of every named value."""
    spans = {}
    for op in ops:
        ready = ready_time(op, issue)
        for position, name in enumerate(op["dst"]):
            if name in ("TA", "TB", "TM", "zero"):
                continue
            group = name if op["kind"] not in ("PAIR", "RD") else (op["dst"][0], op["dst"][1])
            span = spans.setdefault(group, {"start": ready, "end": ready, "cls": register_class(op),
                                             "names": set()})
            span["start"] = min(span["start"], ready)
            span["names"].add(name)
    for op in ops:
        for name in op["src"]:
            for group, span in spans.items():
                if name in span["names"]:
                    if name in op["carried_reads"] and period:
                        span["end"] = max(span["end"], issue[op["index"]] + period)
                    else:
                        span["end"] = max(span["end"], issue[op["index"]])
    return spans


def overlaps(a, b, period):
    if period is None:
        return not (a[1] < b[0] or b[1] < a[0])
    for shift in (-period, 0, period):
        if not (a[1] < b[0] + shift or b[1] + shift < a[0]):
            return True
    return False


def allocate(spans, period, count, pinned):
    taken = {}
    result = {}
    order = sorted(spans.items(), key=lambda item: item[1]["start"])
    for group, span in order:
        names = span["names"]
        fixed = {pinned[n] for n in names if n in pinned}
        interval = (span["start"], span["end"])
        if period and interval[1] - interval[0] >= period:
            raise ScheduleError(f"{sorted(names)} lives {interval[1] - interval[0]} cycles")
        candidates = sorted(fixed) if fixed else range(len(set(pinned.values())), count)
        for register in candidates:
            if all(not overlaps(interval, other, period) for other in taken.get(register, [])):
                taken.setdefault(register, []).append(interval)
                for name in names:
                    result[name] = register
                break
        else:
            raise ScheduleError(f"no register for {sorted(names)}")
    return result


def build(program, period, name):
    ops = analyse(program)
    issue = schedule(ops, period)
    problems = check_loop(ops, issue, period) if period else []
    spans = lifetimes(ops, issue, period)
    classes = {"G": {}, "XP": {}, "XA": {}, "M": {}}
    for group, span in spans.items():
        classes[span["cls"]][group] = span
    g_map = allocate(classes["G"], period, G_REGS, PINNED)
    pair_spans = dict(classes["XP"])
    pair_map = allocate(pair_spans, period, X_PAIRS, {})
    # Single XU results use the A half of pairs that are free at that time
    used = {}
    for group, span in pair_spans.items():
        register = pair_map[next(iter(span["names"]))]
        used.setdefault(register, []).append((span["start"], span["end"]))
    xa_map = {}
    for group, span in sorted(classes["XA"].items(), key=lambda item: item[1]["start"]):
        interval = (span["start"], span["end"])
        for register in range(X_PAIRS):
            if all(not overlaps(interval, other, period) for other in used.get(register, [])):
                used.setdefault(register, []).append(interval)
                for member in span["names"]:
                    xa_map[member] = register
                break
        else:
            raise ScheduleError(f"no X register for {sorted(span['names'])}")
    m_map = allocate(classes["M"], period, M_PAIRS, {})
    length = max(ready_time(op, issue) for op in ops) + 1
    for op in ops:
        if op.get("writes"):
            length = max(length, issue[op["index"]] + FMA_LATENCY + 2)
    return {"name": name, "ops": ops, "issue": issue, "period": period, "problems": problems,
            "g": g_map, "xp": pair_map, "xa": xa_map, "m": m_map, "length": length}


# ------------------------------------------------------------------------------
# Operand codes
# ------------------------------------------------------------------------------

def operand_code(result, name):
    if name in OPERAND:
        return OPERAND[name]
    producer = None
    for other in result["ops"]:
        if name in other["dst"]:
            producer = other
            break
    if producer is None and name in PINNED:
        return PINNED[name]
    kind = producer["kind"]
    if kind == "F":
        return result["g"][name]
    if kind == "PAIR":
        register = result["xp"][name]
        return 24 + register if producer["dst"][0] == name else 28 + register
    if kind in ("UP", "DOWN"):
        return 24 + result["xa"][name]
    if kind == "RD":
        register = result["m"][name]
        return 32 + register if producer["dst"][0] == name else 36 + register
    raise ScheduleError(f"no operand code for {name}")


def entries(result):
    period = result["period"]
    size = period if period else result["length"]
    rows = [dict() for _ in range(size)]
    for op in result["ops"]:
        cycle = result["issue"][op["index"]]
        slot = cycle % period if period else cycle
        stage = cycle // period if period else 0
        unit = UNIT[op["kind"]]
        rows[slot][unit] = (op, stage)
    return rows


def verilog_rows(result, program_code):
    lines = []
    for slot, row in enumerate(entries(result)):
        fields = []
        if "fma" in row:
            op, stage = row["fma"]
            flags = op["flags"]
            a, b, c = (operand_code(result, name) for name in op["src"])
            dst = result["g"][op["dst"][0]]
            write = (op.get("writes") or [None])[0]
            rot = op.get("rot")
            fields.append(
                f"fma = {{1'b1, 1'd{stage}, 3'd{PREDICATE[op['pred']]}, 6'd{a}, 6'd{b}, 6'd{c}, "
                f"1'b{int('n' in flags)}, 1'b{int('m' in flags)}, 1'b{int('h' in flags)}, "
                f"1'b{int('s' in flags)}, 1'b{int('a' in flags)}, 5'd{dst}, "
                f"1'b{int(write is not None)}, 1'b{int(write is not None and write['half'] == 'e')}, "
                f"3'd{ADDRESS[write['addr']] if write else 0}, "
                f"3'd{PREDICATE[write['pred']] if write else 0}, "
                f"1'b{int(rot is not None)}, 1'b{int(rot is not None and rot[0] == 's')}, "
                f"1'b{int(rot is not None and rot[1] == 'V')}}};")
        if "xu" in row:
            op, stage = row["xu"]
            kind = op["kind"]
            sources = [operand_code(result, name) for name in op["src"]]
            sources += [0] * (2 - len(sources))
            if kind == "PAIR":
                dst = result["xp"][op["dst"][0]]
                ereg = EREG[op["ereg"]]
            elif kind in ("UP", "DOWN"):
                dst = result["xa"][op["dst"][0]]
                ereg = EREG[op["eregs"][0]] if kind == "UP" else EREG[op["ereg"]]
            elif kind == "EMAX":
                dst = 0
                ereg = EREG[op["ereg"]]
            else:
                dst = 0
                ereg = 0
            plus = int(kind == "UP" and len(op["eregs"]) > 1)
            restart = int(kind == "EMAX" and op["restart"])
            write = (op.get("writes") or [None])[0]
            fields.append(
                f"xu = {{1'b1, 1'd{stage}, 3'd{PREDICATE[op['pred']]}, 3'd{XU_OP[kind]}, "
                f"6'd{sources[0]}, 6'd{sources[1]}, 2'd{dst}, 2'd{ereg}, 1'b{plus}, 1'b{restart}, "
                f"1'b{int(write is not None)}, 1'b{int(write is not None and write['half'] == 'e')}, "
                f"3'd{ADDRESS[write['addr']] if write else 0}, "
                f"3'd{PREDICATE[write['pred']] if write else 0}}};")
        if "seed" in row:
            op, stage = row["seed"]
            source = operand_code(result, op["src"][0])
            fields.append(f"seed = {{1'b1, 1'd{stage}, 6'd{source}}};")
        if "read" in row:
            op, stage = row["read"]
            dst = result["m"][op["dst"][0]]
            fields.append(f"read = {{1'b1, 1'd{stage}, 3'd{ADDRESS[op['addr']]}, 2'd{dst}}};")
        if fields:
            lines.append(f"            {{2'd{program_code}, 7'd{slot}}}: begin")
            for field in fields:
                lines.append(f"                {field}")
            lines.append("            end")
    return lines


def write_rom(path, results):
    lines = [
        "// ------------------------------------------------------------------------------",
        "// chase_ucode.v",
        "// Chase engine microcode, generated by model/chase_ucode.py",
        "// ------------------------------------------------------------------------------",
        "",
        "module chase_ucode (",
        "    input  wire [1:0]  program_select,",
        "    input  wire [6:0]  slot,",
        "    output reg  [6:0]  last_slot,",
        "    output reg  [43:0] fma,",
        "    output reg  [33:0] xu,",
        "    output reg  [7:0]  seed,",
        "    output reg  [6:0]  read",
        ");",
        "",
        "    // Period or length of each program",
        "    always @(*) begin",
        "        case (program_select)",
    ]
    for code, result in enumerate(results):
        size = result["period"] if result["period"] else result["length"]
        lines.append(f"            2'd{code}: last_slot = 7'd{size - 1};")
    lines += [
        "            default: last_slot = 7'd0;",
        "        endcase",
        "    end",
        "",
        "    // Operations by program and slot",
        "    always @(*) begin",
        "        fma = 44'd0;",
        "        xu = 34'd0;",
        "        seed = 8'd0;",
        "        read = 7'd0;",
        "        case ({program_select, slot})",
    ]
    for code, result in enumerate(results):
        lines += verilog_rows(result, code)
    lines += [
        "            default: begin",
        "                fma = 44'd0;",
        "            end",
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_seed_rom(path):
    import rsqrt_table
    lines = [
        "// ------------------------------------------------------------------------------",
        "// fp_rsqrt_rom.v",
        "// Seed table words, generated by model/chase_ucode.py",
        "// ------------------------------------------------------------------------------",
        "",
        "module fp_rsqrt_rom (",
        "    input  wire [5:0]  index,",
        "    output reg  [31:0] intercept,",
        "    output reg  [31:0] slope",
        ");",
        "",
        "    always @(*) begin",
        "        case (index)",
    ]
    for index, (intercept, slope) in enumerate(rsqrt_table.rom_words()):
        lines.append(f"            6'd{index}: begin")
        lines.append(f"                intercept = 32'h{intercept:08X};")
        lines.append(f"                slope = 32'h{slope:08X};")
        lines.append("            end")
    lines += [
        "            default: begin",
        "                intercept = 32'd0;",
        "                slope = 32'd0;",
        "            end",
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def build_all(step_period, zero_period):
    shift = build(SHIFT, None, "shift")
    step = build(STEP, step_period, "step")
    zstep = build(ZSTEP, zero_period, "zstep")
    return [shift, step, zstep]


def report(result):
    print(f"{result['name']}: period {result['period']} length {result['length']} "
          f"G {len(set(result['g'].values()))} X {len(set(result['xp'].values()) | set(result['xa'].values()))} "
          f"M {len(set(result['m'].values()))}")
    for op in sorted(result["ops"], key=lambda o: result["issue"][o["index"]]):
        print(f"  {result['issue'][op['index']]:3d} {op['kind']:5s} {','.join(op['dst']):12s} "
              f"<- {','.join(op['src'])}")
    for problem in result["problems"]:
        print("  PROBLEM " + problem)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_RTL)
    parser.add_argument("--step-period", type=int, default=42)
    parser.add_argument("--zero-period", type=int, default=38)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    results = build_all(args.step_period, args.zero_period)
    bad = False
    for result in results:
        if args.verbose:
            report(result)
        else:
            size = result["period"] or result["length"]
            print(f"{result['name']}: {size} cycles, G registers "
                  f"{len(set(result['g'].values()))}")
        for problem in result["problems"]:
            print(f"FAIL {result['name']}: {problem}")
            bad = True
    if bad:
        return 1
    write_rom(args.out, results)
    write_seed_rom(os.path.join(os.path.dirname(args.out), "fp_rsqrt_rom.v"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
