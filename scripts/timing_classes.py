# ------------------------------------------------------------------------------
# timing_classes.py
# Endpoint slack by unit and path class
# ------------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys
from pathlib import Path

COLUMNS = ["check", "role", "slack", "end", "end_cell", "start", "start_cell", "depth", "cell", "slvt",
           "other_vt", "wire", "launch", "other_check", "after"]
NUMBERS = ["slack", "depth", "cell", "slvt", "other_vt", "wire", "launch"]

# A dash stands for no check of that kind at the pin
OPTIONAL = ["other_check", "after"]

# Endpoints this close to a run's worst are counted as near it
NEAR_PS = 50.0

# Worst slack in summary.txt and in endpoints.tsv agree to the printed digit
AGREE_PS = 0.011

CLASSES = ["FMA stage 1", "FMA stage 2", "FMA stage 3", "FMA stage 4", "FMA, no stage in name",
           "exponent unit and table", "chase control and microcode", "register file",
           "bd_ram and collar", "rotator and update", "SEC-DED", "memory read", "memory write",
           "BIST collars and sequencers", "chain, stream and ports", "reset and scan_en into clock gates",
           "register file gate enables", "other"]

# ------------------------------------------------------------------------------
# Classes by instance name
# ------------------------------------------------------------------------------

# Combinational cells carry no hierarchy in the flat netlists, so a path is
# known by its two registers. Rules run in order on the endpoint's instance,
# and the first match binds.
UNIT_RULES = [
    # Top: chase engine
    (r"u_chase\.u_fma\.s1_", "FMA stage 1", "fp_fma"),
    (r"u_chase\.u_fma\.s2_", "FMA stage 2", "fp_fma"),
    (r"u_chase\.u_fma\.s3_", "FMA stage 3", "fp_fma"),
    (r"u_chase\.u_fma\.s4_", "FMA stage 4", "fp_fma"),
    (r"u_chase\.u_fma\.", "FMA, no stage in name", "fp_fma"),
    (r"u_chase\.u_regs\.table_[abm]\[", "exponent unit and table", "rsqrt_seed"),
    (r"u_chase\.u_regs\.g_pairs\[\d+\]\.value_[xy]\[", "exponent unit and table", "fp_expunit"),
    (r"u_chase\.u_regs\.", "register file", "chase_regfile"),
    (r"u_chase\.(right_shift|right_zero|left_shift|left_zero|scale_top|zero_flag)\b", "exponent unit and table",
     "fp_expunit"),
    (r"u_chase\.(cosine_hold|beat)\[", "rotator and update", "rot_quant"),
    (r"u_chase\.rom_", "chase control and microcode", "chase_ucode"),
    (r"u_chase\.", "chase control and microcode", "chase_ctrl"),
    (r"u_bd_ram\.u_collar\.", "bd_ram and collar", "mem_collar"),
    (r"u_bd_ram\.", "bd_ram and collar", "bd_ram"),
    (r"u_mbist\.u_seq\.", "BIST collars and sequencers", "mbist_seq"),
    (r"u_mbist\.", "BIST collars and sequencers", "mbist_ctrl"),
    (r"u_chain_src\.", "chain, stream and ports", "chain_src"),
    (r"u_axis_rx\.", "chain, stream and ports", "axis_rx"),
    (r"u_axis_tx\.", "chain, stream and ports", "axis_tx"),

    # Slice: decoded entries and syndromes, and the check bits of the
    # written word (u_write.q holds address, data and masks from bit 68 down)
    (r"u_dec\.u_entries\.", "SEC-DED", "ecc_dec"),
    (r"u_dec\.(x_|y_)?(un)?correct", "SEC-DED", "ecc_dec"),
    (r"u_bank[01]\.u_write\.q\[(2[6-9]|3[01]|5[6-9]|6[01])\]", "SEC-DED", "ecc_enc"),
    (r"u_dec\.", "rotator and update", "dec_stage"),
    (r"u_merge\.", "rotator and update", "merge_stage"),
    (r"u_rot\.", "rotator and update", "rotator"),
    (r"u_ctrl\.", "rotator and update", "upd_ctrl"),
    (r"u_chain\.", "rotator and update", "chain_stage"),
    (r"u_bank[01]\.g_macro\[\d+\]\.u_collar\.", "BIST collars and sequencers", "mem_collar"),
    (r"u_bank[01]\.", "rotator and update", "bank_port"),
    (r"u_bist\.", "BIST collars and sequencers", "mbist_seq"),
]
UNIT_RULES = [(re.compile(pattern), label, unit) for pattern, label, unit in UNIT_RULES]

# The register file gates sit in the macro wrappers, one for each port
WRAPPER_GATE = re.compile(r"(\.u_ram|u_bd_ram\.u_sram)\.u_(read|write)_gate$")

# Reset sources: the ports, and the top's synchronizers and reset pipeline
RESET_PORTS = {"core_rst_n", "apb_rst_n", "scan_en"}
RESET_REGISTERS = re.compile(r"u_(core|apb)_rst_(sync|pipe)\.|u_cfg_cdc\.u_(core|apb)_rst_sync\.")

# The exponent unit's and seed table's issue fields. Every path that they
# launch into the chase engine outside the FMA is that unit's issue cycle.
XU_ISSUE = re.compile(r"u_chase\.rom_(xu|seed)\[")
XU_TARGET = re.compile(r"u_chase\.(?!u_fma\.)")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def classify(row):
    """Path class and unit of one endpoint row."""
    end, start = row["end"], row["start"]
    end_cell, start_cell = row["end_cell"], row["start_cell"]
    if end_cell.startswith("ICGx8DC") and WRAPPER_GATE.search(instance(end)):
        return "register file gate enables", "sram_2p"
    if end_cell.startswith("ICG") and (start in RESET_PORTS or RESET_REGISTERS.match(start)):
        return "reset and scan_en into clock gates", "clk_gate"
    if end_cell.startswith("fakeregfile"):
        return "memory write", end_cell
    if start_cell.startswith("fakeregfile"):
        return "memory read", start_cell
    if "port" in (end_cell, start_cell) or "svd_slice" in (end_cell, start_cell):
        return "chain, stream and ports", "port"
    if XU_ISSUE.match(start) and XU_TARGET.match(end):
        return "exponent unit and table", "fp_expunit"
    name = instance(end)
    for pattern, label, unit in UNIT_RULES:
        if pattern.match(name):
            return label, unit
    return "other", name.split(".")[0]


# ------------------------------------------------------------------------------
# Reading the runs
# ------------------------------------------------------------------------------

class ReportError(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: cut short, no closing 'end' line")
    summary = {"clocks": {}}
    for line in lines:
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 3:
            summary["clocks"][words[1]] = float(words[2])
        elif len(words) == 3 and words[0] in ("setup", "hold") and words[1] in ("worst", "tns", "endpoints"):
            summary[(words[0], words[1])] = float(words[2])
        elif len(words) == 2 and words[0] == "macros":
            summary["macros"] = int(words[1])
    for check in ("setup", "hold"):
        for key in ("worst", "tns", "endpoints"):
            if (check, key) not in summary:
                raise ReportError(f"{path}: no '{check} {key}' line")
    if not summary.get("macros"):
        raise ReportError(f"{path}: no register file counted")
    return summary


def read_endpoints(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReportError(f"{path}: the header is not {' '.join(COLUMNS)}")
    trailer = re.fullmatch(r"# end (\d+)", lines[-1]) if len(lines) > 1 else None
    if not trailer:
        raise ReportError(f"{path}: cut short, no closing '# end' line")
    body = lines[1:-1]
    if int(trailer.group(1)) != len(body):
        raise ReportError(f"{path}: {len(body)} rows, the closing line counts {trailer.group(1)}")
    rows = []
    for number, line in enumerate(body, start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["check"] not in ("setup", "hold"):
            raise ReportError(f"{path}:{number}: unknown check {row['check']!r}")
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            for key in OPTIONAL:
                row[key] = None if row[key] == "-" else float(row[key])
        except ValueError as error:
            raise ReportError(f"{path}:{number}: {error}") from None
        if not all(math.isfinite(row[key]) for key in NUMBERS + OPTIONAL if row[key] is not None):
            raise ReportError(f"{path}:{number}: a value is not finite")
        rows.append(row)
    return rows


def worst_by_endpoint(rows, check):
    """One row for each endpoint, its worst, where path groups repeat it."""
    kept = {}
    for row in rows:
        if row["check"] != check:
            continue
        if row["end"] not in kept or row["slack"] < kept[row["end"]]["slack"]:
            kept[row["end"]] = row
    return list(kept.values())


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def share(part, whole):
    return f"{100.0 * part / whole:.0f}" if whole > 0 else "-"


def skew_recovers(row):
    """True where delaying the endpoint register's clock by its setup
    shortfall leaves its own outputs' setup and its hold slack positive."""
    if row["check"] != "setup" or row["after"] is None or row["other_check"] is None:
        return False
    return row["after"] >= -row["slack"] and row["other_check"] >= -row["slack"]


def class_rows(rows, reads):
    """Figures of each class. Memory read takes the paths from the register
    files, which an endpoint's worst path may hide."""
    worst = min(row["slack"] for row in rows)
    members_of = collections.defaultdict(list)
    for row in rows:
        if row["class"] != "memory read":
            members_of[row["class"]].append(row)
    members_of["memory read"] = reads
    found = []
    for label in CLASSES:
        members = members_of[label]
        if not members:
            continue
        failing = [row for row in members if row["slack"] < 0]
        path = min(members, key=lambda row: row["slack"])
        total = path["cell"] + path["wire"]
        found.append({
            "class": label,
            "endpoints": len(members),
            "failing": len(failing),
            "skew": sum(1 for row in failing if skew_recovers(row)),
            "tns": sum(row["slack"] for row in failing),
            "near": sum(1 for row in members if row["slack"] <= worst + NEAR_PS),
            "path": path,
            "cell_pct": share(path["cell"], total),
            "wire_pct": share(path["wire"], total),
        })
    return found


def optional(value):
    return "-" if value is None else f"{value:.1f}"


def run_text(key, summary, rows, reads, check):
    level, mode, corner = key
    worst = min(row["slack"] for row in rows)
    failing = [row for row in rows if row["slack"] < 0]
    near = sum(1 for row in rows if row["slack"] <= worst + NEAR_PS)
    clocks = ", ".join(f"{name} {period:g} ps" for name, period in summary["clocks"].items())
    other = "Hold" if check == "setup" else "Setup"
    lines = [
        f"{level} {mode} {corner} {check} ({clocks})",
        f"  worst {worst:.2f} ps, TNS {sum(row['slack'] for row in failing):.2f} ps, "
        f"{len(failing)} of {len(rows)} endpoints failing, {near} within {NEAR_PS:g} ps of the worst",
        "",
        f"  {'Class':<36} {'Ends':>5} {'Fail':>5} {'Skew':>4} {'TNS ps':>9} {'Worst':>7} {'Near':>4} {'Depth':>5} "
        f"{'SLVT':>4} {'Cell':>7} {'NonSLVT':>7} {'Wire':>6} {'Cell%':>5} {'After':>7} {other:>7}",
    ]
    paths = []
    for found in class_rows(rows, reads):
        path = found["path"]
        skew = found["skew"] if check == "setup" else "-"
        lines.append(
            f"  {found['class']:<36} {found['endpoints']:>5} {found['failing']:>5} {skew:>4} {found['tns']:>9.1f} "
            f"{path['slack']:>7.1f} {found['near']:>4} {int(path['depth']):>5} {int(path['slvt']):>4} "
            f"{path['cell']:>7.1f} {path['other_vt']:>7.1f} {path['wire']:>7.1f} {found['cell_pct']:>5} "
            f"{optional(path['after']):>7} {optional(path['other_check']):>7}")
        paths.append(f"  {found['class']}: {path['start']} to {path['end']} ({path['unit']})")
    if not reads:
        lines.append("  No path from a register file is timed in this mode and corner.")
    return lines + ["", "  Worst path of each class"] + paths + [""]


def tsv_rows(key, rows, reads, check):
    level, mode, corner = key
    for found in class_rows(rows, reads):
        path = found["path"]
        yield [level, mode, corner, check, found["class"], found["endpoints"], found["failing"],
               found["skew"] if check == "setup" else "-",
               f"{found['tns']:.2f}", f"{path['slack']:.2f}", found["near"], int(path["depth"]), int(path["slvt"]),
               f"{path['cell']:.2f}", f"{path['other_vt']:.2f}", f"{path['wire']:.2f}", found["cell_pct"],
               found["wire_pct"], optional(path["after"]), optional(path["other_check"]), path["unit"],
               path["start"], path["end"]]


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack of every run, by unit and path class.")
    parser.add_argument("runs", type=Path, help="folder of LEVEL/MODE/CORNER runs")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True, help="text report to write")
    parser.add_argument("--table", type=Path, required=True, help="class table (TSV) to write")
    args = parser.parse_args()

    text = []
    table = [["level", "mode", "corner", "check", "class", "endpoints", "failing", "skew", "tns_ps", "worst_ps", "near",
              "depth", "slvt_cells", "cell_ps", "other_vt_ps", "wire_ps", "cell_pct", "wire_pct", "after_ps",
              "other_check_ps", "unit", "start", "end"]]
    headline = []
    try:
        for level in args.levels:
            for mode in args.modes:
                for corner in args.corners:
                    key = (level, mode, corner)
                    folder = args.runs / level / mode / corner
                    summary = read_summary(folder / "summary.txt")
                    rows = read_endpoints(folder / "endpoints.tsv")
                    for row in rows:
                        row["class"], row["unit"] = classify(row)
                    macro_rows = read_endpoints(folder / "macro_reads.tsv")
                    for row in macro_rows:
                        if not row["start_cell"].startswith("fakeregfile"):
                            raise ReportError(f"{folder}/macro_reads.tsv: {row['start']} is not on a register file")
                        row["class"], row["unit"] = "memory read", row["start_cell"]
                    for check in ("setup", "hold"):
                        ends = worst_by_endpoint(rows, check)
                        reads = worst_by_endpoint(macro_rows, check)
                        if not ends:
                            raise ReportError(f"{folder}: no {check} endpoint")
                        read_slack = {row["end"]: row["slack"] for row in reads}
                        for row in ends:
                            if row["class"] == "memory read" and \
                                    abs(read_slack.get(row["end"], math.inf) - row["slack"]) > AGREE_PS:
                                raise ReportError(f"{folder}: the worst path into {row['end']} starts at a register "
                                                  "file, but macro_reads.tsv does not hold it")
                        worst = min(row["slack"] for row in ends)
                        if abs(worst - summary[(check, "worst")]) > AGREE_PS:
                            raise ReportError(f"{folder}: worst {check} {worst:.2f} ps in endpoints.tsv, "
                                              f"{summary[(check, 'worst')]:.2f} ps in summary.txt")
                        text += run_text(key, summary, ends, reads, check)
                        table += [[str(value) for value in line] for line in tsv_rows(key, ends, reads, check)]
                        failing = sum(1 for row in ends if row["slack"] < 0)
                        headline.append(f"{level:<11} {mode:<6} {corner:<3} {check:<6} worst {worst:9.2f} ps  "
                                        f"failing {failing:6d}")
    except ReportError as error:
        print(f"timing_classes: {error}", file=sys.stderr)
        return 1

    args.report.write_text("\n".join(headline + [""] + text))
    args.table.write_text("".join("\t".join(line) + "\n" for line in table))
    print("\n".join(headline))
    return 0


if __name__ == "__main__":
    sys.exit(main())
