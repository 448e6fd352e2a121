# ------------------------------------------------------------------------------
# bumps.py
# Supply feed points under the top's bumps
# ------------------------------------------------------------------------------

import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"

# Bumps of each rail stand on a 50 um grid, the VSS grid moved by half a pitch
# both ways from the VDD grid, and the pattern of both is centred on the die.
# Each bump feeds the rail's M9 straps under its pad at three points along
# each strap: the pad's middle and both its edges.
SHIFT_UM = {"VDD": (0.0, 0.0), "VSS": (PITCH_UM / 2, PITCH_UM / 2)}


def read_straps(path):
    """Die size and the x and y extent of every vertical M9 strap of each supply net."""
    die = None
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    stripe = re.compile(r"(?:NEW|ROUTED)\s+" + LAYER + r"\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = stripe.search(line)
                if match and net in straps:
                    x1, y1 = float(match.group(2)), float(match.group(3))
                    x2 = x1 if match.group(4) == "*" else float(match.group(4))
                    y2 = y1 if match.group(5) == "*" else float(match.group(5))
                    if x1 != x2:
                        raise ValueError(f"{net} has an M9 wire that is not vertical at y {y1}")
                    straps[net].append((x1, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        raise ValueError(f"{path} has no units or die area")
    for name, found in straps.items():
        if not found:
            raise ValueError(f"{path} has no M9 strap of {name}")
    scale = 1.0 / units
    return (die[0] * scale, die[1] * scale), {
        name: [(x * scale, low * scale, high * scale) for x, low, high in found] for name, found in straps.items()}


def feed_points(die, straps, net):
    width, height = die
    step = PITCH_UM / 2
    first_x = (width - step * int((width - PAD_UM) // step)) / 2 + SHIFT_UM[net][0]
    first_y = (height - step * int((height - PAD_UM) // step)) / 2 + SHIFT_UM[net][1]
    points = []
    bumps = 0
    y = first_y
    while y <= height - PAD_UM / 2:
        x = first_x
        while x <= width - PAD_UM / 2:
            under = [strap for strap in straps if abs(strap[0] - x) <= PAD_UM / 2]
            if not under:
                raise ValueError(f"no {net} strap under the bump at {x:.1f}, {y:.1f} um")
            for strap_x, low, high in under:
                for along in (y - PAD_UM / 2, y, y + PAD_UM / 2):
                    points.append((strap_x, min(max(along, low), high)))
            bumps += 1
            x += PITCH_UM
        y += PITCH_UM
    return bumps, points


def main():
    parser = argparse.ArgumentParser(description="Write the [power] sources of the top's bumps.")
    parser.add_argument("def_path", help="a placed or final DEF of the top with its supply grid")
    arguments = parser.parse_args()
    try:
        die, straps = read_straps(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"bumps: {error}", file=sys.stderr)
        return 1
    print("[power]")
    for net in ("VDD", "VSS"):
        try:
            bumps, points = feed_points(die, straps[net], net)
        except ValueError as error:
            print(f"bumps: {error}", file=sys.stderr)
            return 1
        print(f"# {net}: {bumps} bumps, {len(points)} points")
        print(f"sources.{net} = [")
        cells = [f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points]
        for first in range(0, len(cells), 4):
            print("    " + ", ".join(cells[first:first + 4]) + ",")
        print("]")
    return 0


sys.exit(main())
