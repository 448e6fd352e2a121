#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_def.py
# DEF copies for routing an ECO's nets alone
# ------------------------------------------------------------------------------
"""Two steps around the router for a metal-only change.

hold: copies a DEF with the wires of every net but the listed ones marked
FIXED, so that the router leaves them as they are and routes the listed nets
around them.

release: copies the routed DEF with every FIXED net wire back to ROUTED, as
in the design before, and checks that each listed net has its wires.

verify: compares the DEF of a stage with that of the stage before, net by
net, and fails unless every net that differs is listed (or was removed and
had no wires) and every listed net's wires and vias lie on the allowed
layers.
"""
import argparse
import sys


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def net_entries(lines):
    """(start, end) line spans of the entries of the NETS section."""
    spans = []
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            start = number
        if start is not None and text.endswith(";"):
            spans.append((start, number + 1))
            start = None
    if not inside or start is not None:
        raise ValueError("no complete NETS section")
    return spans


def entry_name(line):
    return line.split()[1]


def hold(arguments):
    names = read_names(arguments.nets)
    with open(arguments.input) as handle:
        lines = handle.readlines()
    held = 0
    found = set()
    for start, end in net_entries(lines):
        name = entry_name(lines[start])
        if name in names:
            found.add(name)
            continue
        for number in range(start, end):
            if "+ ROUTED " in lines[number]:
                lines[number] = lines[number].replace("+ ROUTED ", "+ FIXED ", 1)
                held += 1
    missing = names - found
    if missing:
        print(f"eco_def: {arguments.input} lacks nets {sorted(missing)[:5]}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"eco_def: {held} nets held, {len(found)} left to the router")
    return 0


def release(arguments):
    names = read_names(arguments.nets)
    with open(arguments.input) as handle:
        lines = handle.readlines()
    released = 0
    routed = set()
    for start, end in net_entries(lines):
        name = entry_name(lines[start])
        for number in range(start, end):
            if "+ FIXED " in lines[number]:
                lines[number] = lines[number].replace("+ FIXED ", "+ ROUTED ", 1)
                released += 1
            elif "+ ROUTED " in lines[number] and name in names:
                routed.add(name)
    unrouted = names - routed
    if unrouted:
        print(f"eco_def: {arguments.input} has no wires for {sorted(unrouted)[:5]}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"eco_def: {released} nets released, {len(routed)} routed by the router")
    return 0


def net_texts(path):
    with open(path) as handle:
        lines = handle.readlines()
    return {entry_name(lines[start]): "".join(lines[start:end]) for start, end in net_entries(lines)}


def wire_layers(text, vias):
    """Routing and cut layers that a net's wiring uses."""
    layers = set()
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            layers.add(words[index + 1])
        elif word in vias:
            layers.update(vias[word])
    return layers


def via_layers(path):
    """Layers of each via that the technology or the DEF defines, from the
    names of this kit (VIA12, VIA23, ... and the DEF's own via rules)."""
    vias = {}
    for number in range(1, 9):
        vias[f"VIA{number}{number + 1}"] = {f"M{number}", f"V{number}", f"M{number + 1}"}
    with open(path) as handle:
        text = handle.read()
    section = text.split("\nVIAS ", 1)
    if len(section) == 2:
        for entry in section[1].split("END VIAS", 1)[0].split(";"):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                layers = {word for word in words if word.startswith(("M", "V")) and word[1:].isdigit()}
                vias[words[1]] = layers
    return vias


def verify(arguments):
    names = read_names(arguments.nets)
    allowed = set(arguments.layers.split(","))
    before = net_texts(arguments.input)
    after = net_texts(arguments.output)
    vias = via_layers(arguments.output)
    faults = []
    for name in sorted(set(before) | set(after)):
        if before.get(name) == after.get(name):
            continue
        if name in names:
            continue
        if name not in after and "+ ROUTED" not in before[name]:
            continue
        faults.append(f"net {name} changed but is not listed")
    for name in sorted(names):
        used = wire_layers(after.get(name, ""), vias) - allowed
        if used:
            faults.append(f"net {name} uses {sorted(used)} outside {sorted(allowed)}")
    for fault in faults[:20]:
        print(f"eco_def: {fault}", file=sys.stderr)
    if faults:
        print(f"eco_def: FAIL {len(faults)} faults between {arguments.input} and {arguments.output}", file=sys.stderr)
        return 1
    print(f"eco_def: PASS {len(names)} listed nets on {','.join(sorted(allowed))}, every other net as before")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("hold", "release", "verify"))
    parser.add_argument("input", help="DEF to read (verify: the stage before)")
    parser.add_argument("nets", help="list of the changed nets, one a line")
    parser.add_argument("output", help="DEF to write (verify: the stage's DEF)")
    parser.add_argument("--layers", default="M1,V1,M2,V2,M3,V3,M4",
                        help="verify: layers that the listed nets may use")
    arguments = parser.parse_args()
    try:
        steps = {"hold": hold, "release": release, "verify": verify}
        return steps[arguments.step](arguments)
    except (OSError, ValueError) as error:
        print(f"eco_def: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
