#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_design.py
# Design description of a patched source copy
# ------------------------------------------------------------------------------

"""Writes the design description for the patched copy of the sources.

Every RTL, bench and constraint path of the 1.0 description is moved into the
copy, and the flow configuration becomes the ECO's. Test vectors, the model
and the specification stay where they are, and --data adds a folder of
vectors. A speed grade (--period) sets core_clk's period and target, and
passes the period to every bench run.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the 1.0 design description")
    parser.add_argument("copy", help="folder of the patched copy")
    parser.add_argument("flow", help="flow configuration of the ECO")
    parser.add_argument("output")
    parser.add_argument("--period", type=float, help="core_clk period of a speed grade, in ns")
    parser.add_argument("--data", action="append", default=[],
                        help="a further folder of test vectors for the bench")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco_design: {arguments.design}: {error}", file=sys.stderr)
        return 1

    def moved(path):
        if path.split("/")[0] in ("rtl", "tb", "constraints"):
            return f"{arguments.copy}/{path}"
        return path

    try:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        bench = design["bench"]
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench["inc"]] + [f"{arguments.copy}/tb"]
        bench["data"] = bench["data"] + arguments.data
        design["flow"] = {"config": arguments.flow, "sdc": [moved(path) for path in design["flow"]["sdc"]]}
        if arguments.period is not None:
            clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
            if len(clocks) != 1:
                print(f"eco_design: {arguments.design} has no single core_clk", file=sys.stderr)
                return 1
            clocks[0]["period_ns"] = arguments.period
            clocks[0]["target_ns"] = arguments.period
            bench["plusargs"] = [f"{run} +period_ns={arguments.period:.3f}" for run in bench["plusargs"]]
    except KeyError as error:
        print(f"eco_design: {arguments.design} has no {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
