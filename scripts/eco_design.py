#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_design.py
# Design description of a patched source copy
# ------------------------------------------------------------------------------

"""Writes the design description for the patched copy of the sources.

Every RTL, bench and constraint path of the 1.0 description is moved into the
copy, and the flow configuration becomes the ECO's. Test vectors, the model
and the specification stay where they are.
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
        design["flow"] = {"config": arguments.flow, "sdc": [moved(path) for path in design["flow"]["sdc"]]}
    except KeyError as error:
        print(f"eco_design: {arguments.design} has no {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
