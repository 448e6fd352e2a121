# ------------------------------------------------------------------------------
# flat_timing.py
# Flat timing of the whole engine in every mode
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")

# In a parasitics path, CORNER stands for the corner's name and PROCESS for
# the kit's process corner, as sign-off names its extracted files
PROCESS = {"slow": "SS", "fast": "FF"}
TIMEOUT_S = 3600

# Setup is judged at the slow corner, hold at both
JUDGED = {("setup", "slow"), ("hold", "slow"), ("hold", "fast")}

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def corner_path(path, corner):
    return path.replace("CORNER", corner).replace("PROCESS", PROCESS[corner])


def missing(paths):
    return [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]


# ------------------------------------------------------------------------------
# Estimated parasitics of placed levels
# ------------------------------------------------------------------------------

def estimate(level, def_path, spef, extra_lefs, log):
    lef = os.path.join(PLATFORM, "lef")
    lefs = [os.path.join(lef, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")] + extra_lefs
    library = os.path.join(PLATFORM, "lib", "NLDM")
    libraries = [os.path.join(library, f"asap7sc7p5t_{family}") for vt in ("LVT", "SLVT") for family in (
        f"INVBUF_{vt}_SS_nldm_220122.lib.gz", f"SIMPLE_{vt}_SS_nldm_211120.lib.gz",
        f"AO_{vt}_SS_nldm_211120.lib.gz", f"OA_{vt}_SS_nldm_211120.lib.gz", f"SEQ_{vt}_SS_nldm_220123.lib")]
    libraries += [os.path.join(library, "fakeregfile_128x64.lib"), os.path.join(library, "fakeregfile_64x64.lib")]
    environment = dict(os.environ, EST_LEFS=" ".join(lefs), EST_LIBS=" ".join(libraries),
                       EST_DEF=def_path, EST_SPEF=spef)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/estimate_spef.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    if status != 0 or missing([spef]):
        raise RuntimeError(f"estimated parasitics of {level} failed, see {log}")


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def session(arguments, mode, corner):
    out = os.path.join(arguments.work, mode, corner)
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=out,
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_SLICE_NETLIST=arguments.slice_netlist,
                       FLAT_TOP_SPEF=corner_path(arguments.top_spef, corner),
                       FLAT_SLICE_SPEF=corner_path(arguments.slice_spef, corner),
                       FLAT_PROPAGATED="1" if arguments.propagated else "0",
                       FLAT_SDC_DIR=arguments.sdc_dir)
    log = os.path.join(out, "sta.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"timed out after {TIMEOUT_S} s"
    summary = os.path.join(out, "summary.txt")
    if status != 0:
        with open(log, errors="replace") as handle:
            errors = [line.strip() for line in handle if line.startswith(("ERROR", "Error"))]
        return mode, corner, None, f"sta exited {status}: {errors[0][:160] if errors else 'see ' + log}"
    if missing([summary]):
        return mode, corner, None, f"no summary in {out}"
    with open(summary) as handle:
        return mode, corner, handle.read(), None


def judge(mode, corner, text):
    """Lines for the report and the misses of one session."""
    lines = []
    misses = []
    figures = {}
    for line in text.splitlines():
        match = re.match(r"^design (setup|hold) wns (\S+) tns (\S+)$", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    annotation = re.search(r"^annotation (.*)$", text, re.M)
    if annotation is None:
        misses.append(f"{mode}/{corner}: no parasitic annotation report")
    else:
        lines.append(f"    {mode:<6} {corner:<5} parasitics: {annotation.group(1)}")
    unannotated = re.search(r"^unannotated loaded (\d+) unloaded (\d+) ties (\d+) ?(.*)$", text, re.M)
    if unannotated is None:
        misses.append(f"{mode}/{corner}: no count of unannotated drivers")
    else:
        loaded = int(unannotated.group(1))
        lines.append(f"    {mode:<6} {corner:<5} unannotated drivers: {loaded} with a load, "
                     f"{unannotated.group(2)} without, {unannotated.group(3)} tie cells")
        if loaded:
            misses.append(f"{mode}/{corner}: {loaded} loaded drivers without parasitics ({unannotated.group(4)})")
    for check in ("setup", "hold"):
        if check not in figures:
            misses.append(f"{mode}/{corner}: no {check} figure")
    if misses:
        return lines, misses
    for check in ("setup", "hold"):
        wns, tns = figures[check]
        judged = (check, corner) in JUDGED
        if judged and wns < 0:
            misses.append(f"{check} {mode}/{corner} {wns:+.3f} ns")
        lines.append(f"    {mode:<6} {corner:<5} {check:<6} {wns:>+9.3f} {tns:>+10.3f}   {'judged' if judged else 'shown'}")

    # Boundary paths
    hops = 0
    for line in text.splitlines():
        match = re.match(r"^path (\S+) (setup|hold) (\S+)(?: (\S+) (\S+))?$", line)
        if not match:
            continue
        name, check, slack = match.group(1), match.group(2), match.group(3)
        if name.startswith("hop_"):
            hops += 1
            if slack == "none":
                misses.append(f"{name} {check} {mode}/{corner}: not timed")
            elif (check, corner) in JUDGED and float(slack) < 0:
                misses.append(f"{name} {check} {mode}/{corner} {float(slack):+.3f} ns")
        figure = "not timed" if slack == "none" else f"{float(slack):+.3f}"
        lines.append(f"        {name:<28} {check:<6} {figure:>9}  "
                     + (f"{match.group(4)} to {match.group(5)}" if match.group(4) else ""))
    if hops != 14:
        misses.append(f"{mode}/{corner}: {hops} hop figures, not 14")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Flat timing of both levels in every mode and corner.")
    parser.add_argument("--stage", required=True, help="what is read, for the report (final, placed)")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="CORNER in the name stands for slow or fast, PROCESS for SS or FF")
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-def", help="placed top, to estimate its parasitics into --top-spef")
    parser.add_argument("--slice-def", help="placed slice, to estimate its parasitics into --slice-spef")
    parser.add_argument("--slice-lef", help="the slice's abstract, for the top's estimate")
    parser.add_argument("--propagated", action="store_true", help="clocks propagated through a built tree")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the top's mode constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--results", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    read = [f"Stage: {arguments.stage}, clocks {'propagated' if arguments.propagated else 'ideal'}",
            f"Top netlist: {arguments.top_netlist}", f"Slice netlist: {arguments.slice_netlist}",
            f"Constraints: {arguments.sdc_dir}"]
    try:
        for level, def_path, spef, lefs in (("ulithi_svd", arguments.top_def, arguments.top_spef,
                                             [arguments.slice_lef] if arguments.slice_lef else []),
                                            ("svd_slice", arguments.slice_def, arguments.slice_spef, [])):
            if def_path is None:
                continue
            absent = missing([def_path] + lefs)
            if absent:
                raise RuntimeError(f"missing file {absent[0]}")
            estimate(level, def_path, spef, lefs, os.path.join(arguments.work, f"estimate_{level}.log"))
            read.append(f"Estimated parasitics of {level} from {def_path} (placement, the platform's layer RC)")
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR {error}")
        return 2
    read += [f"Top SPEF: {arguments.top_spef}", f"Slice SPEF, read with -path for each of the eight slices: "
             f"{arguments.slice_spef}"]

    # Every file must be there before any session starts
    needed = [arguments.top_netlist, arguments.slice_netlist] + [
        corner_path(spef, corner) for spef in (arguments.top_spef, arguments.slice_spef) for corner in CORNERS]
    absent = missing(needed)
    if absent:
        print(f"ERROR missing or empty: {', '.join(sorted(set(absent)))}")
        return 2

    print(f"flat_timing: {len(MODES) * len(CORNERS)} sessions, {arguments.jobs} at a time")
    for line in read:
        print(f"  {line}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: session(arguments, *item),
                                [(mode, corner) for mode in MODES for corner in CORNERS]))

    lines = ["Flat timing", "===========", "",
             "Generated by scripts/flat_timing.py. Both levels were read flat in OpenSTA with each slice's "
             "parasitics under its instance, every mode at both corners, with the project's constraints. "
             "Setup is judged at the slow corner and hold at both.", ""] + read + ["",
             f"    {'mode':<6} {'corner':<5} {'check':<6} {'WNS (ns)':>9} {'TNS (ns)':>10}"]
    misses = []
    for mode, corner, text, problem in results:
        if problem:
            misses.append(f"{mode}/{corner}: {problem}")
            lines.append(f"    {mode:<6} {corner:<5} FAIL {problem}")
            continue
        body, found = judge(mode, corner, text)
        lines += body
        misses += found
    lines += ["", "Result: " + ("PASS" if not misses else "FAIL " + "; ".join(misses[:8]))]
    with open(arguments.results, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


sys.exit(main())
