# ------------------------------------------------------------------------------
# check_vt.py
# SLVT share of standard cells per level
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SLVT_MAX_PCT = 28.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level.")
    parser.add_argument("levels", nargs="+", metavar="TOP=NETLIST")
    arguments = parser.parse_args()

    failures = 0
    for item in arguments.levels:
        top, _, path = item.partition("=")
        try:
            modules = netlist.read_verilog(path)
            if top not in modules:
                raise netlist.Unreadable(f"{path} has no module {top}")
        except netlist.Unreadable as error:
            print(f"ERROR {error}")
            return 2

        # Taps, fill and decap cells have no function and no Vt of interest
        flavours = collections.Counter()
        unknown = set()
        for inst in modules[top].instances:
            kind = netlist.cell_kind(inst.cell)
            if kind in ("macro", "block", "physical"):
                continue
            flavour = netlist.flavour(inst.cell)
            if flavour is None:
                unknown.add(inst.cell)
            flavours[flavour] += 1
        if unknown:
            print(f"ERROR {path}: cells of no known flavour: {', '.join(sorted(unknown)[:6])}")
            return 2
        total = sum(flavours.values())
        if total == 0:
            print(f"ERROR {path}: no standard cell in {top}")
            return 2
        share = 100.0 * flavours["SL"] / total
        passed = share <= SLVT_MAX_PCT
        failures += not passed
        others = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
        print(f"{'PASS' if passed else 'FAIL'} slvt_share       {top}: {share:.1f}% of {total} cells "
              f"(limit {SLVT_MAX_PCT:.0f}%; {others}) in {path}")
    return 1 if failures else 0


sys.exit(main())
