#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# release_table.py
# Sign-off figures of two releases side by side
# ------------------------------------------------------------------------------

"""Prints an RST table of sign-off figures, one column for each sign-off
folder given, from its report.json and its IR logs. A missing report,
figure or IR log line stops the table."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")


class Missing(Exception):
    pass


def figure(figures, name):
    if name not in figures:
        raise Missing(f"no figure {name}")
    return figures[name]


def rail_drop(folder, rail):
    log = folder / "ir" / f"{rail}.log"
    try:
        text = log.read_text()
    except OSError as error:
        raise Missing(str(error))
    match = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", text)
    if not match:
        raise Missing(f"{log}: no percentage drop")
    return float(match.group(1))


def rows(folder):
    try:
        figures = json.loads((folder / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"{folder}/report.json: {error}")

    def ns(name):
        return f"{figure(figures, name):+.3f}"

    table = []
    table.append(("Period (ns)", f"{figure(figures, 'period_ns'):.3f}"))
    for mode in MODES:
        table.append((f"Setup {mode}, SS / FF (ns)",
                      f"{ns(f'setup_slack_{mode}_SS_ns')}/{ns(f'setup_slack_{mode}_FF_ns')}"))
    for mode in MODES:
        table.append((f"Hold {mode}, SS / FF (ns)",
                      f"{ns(f'hold_slack_{mode}_SS_ns')}/{ns(f'hold_slack_{mode}_FF_ns')}"))
    table.append(("Cells synthesized", f"{figure(figures, 'synth_cells'):,}"))
    table.append(("Cells placed", f"{figure(figures, 'placed_cells'):,}"))
    table.append(("Cell area (um2)", f"{figure(figures, 'cell_area_um2'):,.1f}"))
    table.append(("Power at the workload (mW)", f"{figure(figures, 'power_mw'):.2f}"))
    table.append(("Workload energy (nJ)", f"{figure(figures, 'workload_energy_nj'):,.1f}"))
    table.append(("Workload run (ns)", f"{figure(figures, 'workload_ns'):,.0f}"))
    table.append(("IR drop VDD / VSS (%)", f"{rail_drop(folder, 'VDD'):.2f}/{rail_drop(folder, 'VSS'):.2f}"))
    table.append(("Clock skew (ps)", f"{1000 * figure(figures, 'clock_skew_ns'):.1f}"))
    table.append(("Port register spread (ps)", f"{1000 * figure(figures, 'port_skew_ns'):.1f}"))
    table.append(("Lines / branches covered (%)",
                  f"{figure(figures, 'lines_percent'):.2f}/{figure(figures, 'branches_percent'):.1f}"))
    table.append(("Mutants, all / control (%)",
                  f"{figure(figures, 'mutants_percent'):.1f}/{figure(figures, 'control_mutants_percent'):.0f}"))
    table.append(("BIST cycles (bench)", f"{figure(figures, 'bench_bist_cycles'):,.0f}"))
    if "bench_cycles" in figures:
        table.append(("Step cycles, longest", f"{figure(figures, 'bench_max_step_cycles'):.0f}"))
        table.append(("Workload problem (cycles)", f"{figure(figures, 'bench_cycles'):,.0f}"))
        table.append(("Workload problem time (ns)",
                      f"{figure(figures, 'bench_cycles') * figure(figures, 'period_ns'):,.0f}"))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("columns", nargs="+", metavar="TITLE=FOLDER",
                        help="column title and sign-off output folder")
    arguments = parser.parse_args()

    titles = []
    columns = []
    try:
        for column in arguments.columns:
            title, _, folder = column.partition("=")
            if not folder:
                raise Missing(f"{column}: not TITLE=FOLDER")
            titles.append(title)
            columns.append(dict(rows(Path(folder))))
    except Missing as error:
        print(f"release_table: {error}", file=sys.stderr)
        return 1

    names = []
    for column in columns:
        names += [name for name in column if name not in names]
    widths = [max(len(name) for name in names + ["Figure"])]
    widths += [max([len(title)] + [len(column.get(name, ".")) for name in names])
               for title, column in zip(titles, columns)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["Figure"] + titles, widths)).rstrip())
    print(rule)
    for name in names:
        cells = [name] + [column.get(name, ".") for column in columns]
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
