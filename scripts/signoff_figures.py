#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# signoff_figures.py
# Sign-off verdict and power figures, kept for hand-off
# ------------------------------------------------------------------------------
"""Copies a sign-off report's verdict and the figures that the hand-off's
typical views take (power_mw, leakage_power_mw, period_ns) into a small JSON
file that is committed, so that a later hand-off needs no earlier sign-off
run. The file names the report and the run that made it.
"""
import argparse
import json
import sys

FIGURES = ("power_mw", "leakage_power_mw", "period_ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the run that made the report, as runs/ names it")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        figures = {name: float(report["figures"][name]) for name in FIGURES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"signoff_figures: {arguments.report}: {error}", file=sys.stderr)
        return 1
    if verdict != "PASS":
        print(f"signoff_figures: {arguments.report} is not a passing sign-off", file=sys.stderr)
        return 1
    kept = {
        "generated_by": "scripts/signoff_figures.py",
        "source": f"{report.get('name', '?')} report.json of run {arguments.run}",
        "verdict": verdict,
        "figures": figures,
    }
    with open(arguments.output, "w") as handle:
        json.dump(kept, handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
