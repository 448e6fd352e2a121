#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_power.py
# Workload power into a hand-off Liberty view
# ------------------------------------------------------------------------------

"""Writes a level's signed-off workload power into its typical Liberty view.

The layout tool's timing views carry no power. The sign-off measures power at
TT on the workload run, so the typical view takes the leakage as
cell_leakage_power and the rest as internal energy on the clock pin, half at
each edge, so that a tool which reads the view finds the same figure at the
signed-off period.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="typical view, rewritten in place")
    parser.add_argument("report", help="report.json of the level's sign-off run")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        with open(arguments.liberty) as handle:
            text = handle.read()
    except (OSError, ValueError) as error:
        print(f"liberty_power: {error}", file=sys.stderr)
        return 2

    if report.get("verdict") != "PASS":
        print(f"liberty_power: {arguments.report} is not a passing sign-off", file=sys.stderr)
        return 1
    try:
        figures = report["figures"]
        total_mw = float(figures["power_mw"])
        leakage_mw = float(figures["leakage_power_mw"])
        period_ns = float(figures["period_ns"])
    except (KeyError, TypeError, ValueError) as error:
        print(f"liberty_power: {arguments.report} lacks a figure: {error}", file=sys.stderr)
        return 1

    # Units of the view: leakage in pW, energy in fF x V2 (fJ)
    if "leakage_power_unit : 1pW;" not in text or "capacitive_load_unit (1,fF);" not in text:
        print(f"liberty_power: {arguments.liberty} is not in pW and fF", file=sys.stderr)
        return 1
    if "internal_power" in text or "cell_leakage_power" in text:
        print(f"liberty_power: {arguments.liberty} already holds power", file=sys.stderr)
        return 1

    leakage_pw = leakage_mw * 1e9
    edge_fj = (total_mw - leakage_mw) * period_ns * 1e3 / 2

    cell = re.search(r'^(  cell \("[^"]+"\) \{\n)', text, re.M)
    clock = re.search(r'^(    pin\("%s"\) \{\n)' % re.escape(arguments.clock), text, re.M)
    if not cell or not clock:
        print(f"liberty_power: no cell or no pin {arguments.clock} in {arguments.liberty}", file=sys.stderr)
        return 1

    source = f"{arguments.report}: {total_mw:.3f} mW at TT on the workload, period {period_ns} ns"
    leakage = f"    /* Workload power of the sign-off, {source} */\n" \
              f"    cell_leakage_power : {leakage_pw:.1f};\n"
    energy = "      internal_power() {\n" \
             f"        rise_power(scalar) {{ values(\"{edge_fj:.1f}\"); }}\n" \
             f"        fall_power(scalar) {{ values(\"{edge_fj:.1f}\"); }}\n" \
             "      }\n"
    text = text[:clock.end()] + energy + text[clock.end():]
    text = text[:cell.end()] + leakage + text[cell.end():]
    with open(arguments.liberty, "w") as handle:
        handle.write(text)
    print(f"liberty_power: {arguments.liberty}: leakage {leakage_pw:.0f} pW, "
          f"{edge_fj:.1f} fJ at each edge of {arguments.clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
