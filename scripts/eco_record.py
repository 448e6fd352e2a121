# ------------------------------------------------------------------------------
# eco_record.py
# Record of a metal ECO from two final DEFs
# ------------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
from collections import Counter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")

SPARE_NAME = re.compile(r"^(spare_c\d{3,})_\w+$")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}


class Unreadable(Exception):
    pass


def plain(name):
    """A name as the netlist writes it, without the DEF's escapes."""
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_tech(path):
    """Routing and cut layers in order, and the layers of each fixed via."""
    layers = []
    vias = {}
    layer = None
    via = None
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if line.startswith("LAYER ") and len(fields) == 2:
                    layer = fields[1]
                elif line.startswith("VIA ") and len(fields) >= 2:
                    via = fields[1]
                    vias[via] = []
                elif fields[0] == "END" and len(fields) == 2 and fields[1] in (layer, via):
                    layer = via = None
                elif layer and fields[0] == "TYPE" and fields[1] in ("ROUTING", "CUT"):
                    if all(name != layer for name, _ in layers):
                        layers.append((layer, fields[1].lower()))
                elif via and fields[0] == "LAYER":
                    vias[via].append(fields[1])
    except OSError as error:
        raise Unreadable(f"tech LEF {path}: {error}")
    if not layers:
        raise Unreadable(f"{path} holds no routing layer")
    return layers, vias


def read_cells(paths):
    """Signal pins of each cell, in the order of its LEF."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        try:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] == "MACRO":
                        macro = fields[1]
                        cells[macro] = []
                    elif macro and fields[0] == "PIN":
                        pin = [fields[1], "", "SIGNAL"]
                        cells[macro].append(pin)
                    elif pin and fields[0] == "DIRECTION":
                        pin[1] = fields[1].lower()
                    elif pin and fields[0] == "USE":
                        pin[2] = fields[1]
                    elif fields[0] == "END" and len(fields) == 2:
                        if pin and fields[1] == pin[0]:
                            pin = None
                        elif fields[1] == macro:
                            macro = None
        except OSError as error:
            raise Unreadable(f"cell LEF {path}: {error}")
    return {name: [(pin, direction) for pin, direction, use in pins if use not in ("POWER", "GROUND")]
            for name, pins in cells.items()}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}


def statements(handle):
    """Each section's statements of a DEF, a statement's lines joined."""
    section = None
    parts = []
    for line in handle:
        if section is None:
            fields = line.split()
            if fields and fields[0] in SECTIONS:
                section = fields[0]
            elif fields:
                yield None, line
            continue
        stripped = line.strip()
        if not parts:
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if not stripped.startswith("-"):
                continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(parts)
            parts = []
    if parts or section is not None:
        raise Unreadable(f"section {section} ends early")


def via_layers(tokens):
    """Layers of a via of the DEF's VIAS section."""
    if "LAYERS" in tokens:
        start = tokens.index("LAYERS") + 1
        return tokens[start:start + 3]
    layers = []
    for index, token in enumerate(tokens[:-1]):
        if token in ("RECT", "POLYGON") and tokens[index + 1] not in layers:
            layers.append(tokens[index + 1])
    return layers


def read_def(path, tech_vias):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"missing or empty file {path}")
    layout = Layout(path)
    layout.vias = {name: list(layers) for name, layers in tech_vias.items()}
    try:
        with open(path) as handle:
            for section, text in statements(handle):
                if section is None:
                    fields = text.split()
                    if fields[0] == "DESIGN":
                        layout.design = fields[1]
                    elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout.units = int(fields[3])
                    continue
                tokens = text.split()
                name = tokens[1]
                if section == "COMPONENTS":
                    layout.components[name] = component(tokens)
                elif section == "NETS":
                    layout.nets[name] = net_statement(tokens)
                elif section == "SPECIALNETS":
                    layout.special[name] = net_statement(tokens)
                elif section == "PINS":
                    layout.pins[name] = " ".join(tokens[2:])
                elif section == "VIAS":
                    layout.vias[name] = via_layers(tokens)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        raise Unreadable(f"{path}: {error}")
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: unreadable statement ({error!r})")
    if layout.design is None or layout.units is None or not layout.components or not layout.nets:
        raise Unreadable(f"{path} holds no placed and routed design")
    return layout


def component(tokens):
    """Cell, placement status, place and orientation of a COMPONENTS statement."""
    master = tokens[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            status = token
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return master, status, x, y, orientation


def net_statement(tokens):
    """Connections and wiring of a net; the wiring is kept as text and read on demand."""
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append((plain(tokens[index + 1]), tokens[index + 2]))
        index = close + 1
    return tuple(sorted(connections)), " ".join(tokens[index:])


# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

def point(tokens, index, last):
    """A DEF point at index, with * taken from the last point."""
    close = tokens.index(")", index)
    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    extension = tokens[index + 3] if close > index + 3 else ""
    return (x, y, extension), close + 1


def shapes(text, vias, routing):
    """Shapes of a net's wiring with their counts, and its wire length by layer."""
    tokens = text.split()
    found = Counter()
    length = Counter()
    layer = None
    width = None
    rule = None
    last = None
    via = None
    wiring = False
    virtual = False
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < count else ""
            if keyword in WIRING:
                wiring = True
                index += 2
                if keyword != "NOSHIELD" and index < count and tokens[index] not in WIRING:
                    layer, width, last, index = start_element(tokens, index)
            elif wiring and keyword in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                wiring = False
                index += 3
            else:
                wiring = False
                index += 2
            continue
        if not wiring or token == ";":
            index += 1
            continue
        if token == "NEW":
            layer, width, last, index = start_element(tokens, index + 1)
        elif token == "(":
            here, index = point(tokens, index, last)
            if last is not None and not virtual:
                ends = sorted([here, last])
                found[(layer, width or rule) + ends[0] + ends[1]] += 1
                length[layer] += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
            virtual = False
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            box = [int(value) for value in tokens[index + 2:index + 6]]
            found[(layer, "RECT", last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])] += 1
            index += 7
        elif token == "DO":
            # A via array repeats the via just placed
            columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
            key = ("via", via, last[0], last[1])
            found[key] -= 1
            found[key + (columns, rows, tokens[index + 5], tokens[index + 6])] += columns * rows
            index += 7
        elif token == "MASK":
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "TAPERRULE":
            index += 2
        elif token in vias:
            # The path goes on from a via on the via's other routing layer
            via = token
            found[("via", via, last[0], last[1])] += 1
            others = [name for name in vias[via] if name != layer and name in routing]
            if layer in vias[via] and others:
                layer = others[-1]
            index += 1
        else:
            raise ValueError(f"unexpected {token} in wiring")
    return +found, length


def start_element(tokens, index):
    """Layer and width (special nets) that open a wiring element."""
    layer = tokens[index]
    index += 1
    width = None
    if index < len(tokens) and tokens[index].isdigit():
        width = int(tokens[index])
        index += 1
    return layer, width, None, index


def by_layer(found, vias):
    """Shapes by layer, where a via counts once on each of its layers."""
    counts = Counter()
    for key, count in found.items():
        if key[0] == "via":
            for layer in set(vias.get(key[1], ())):
                counts[layer] += count
        else:
            counts[key[0]] += count
    return counts


# ------------------------------------------------------------------------------
# Pin list
# ------------------------------------------------------------------------------

def read_list(path):
    """Rows of the pin list as (instance, pin, net), in order."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"missing or empty pin list {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise Unreadable(f"{path} line {number} has {len(fields)} fields, not stage, instance, pin and net")
            rows.append((plain(fields[1]), fields[2], None if fields[3] == "-" else plain(fields[3])))
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


def pin_nets(layout):
    found = {}
    for name, (connections, _) in layout.nets.items():
        for connection in connections:
            found[connection] = (plain(name), len(connections))
    return found


def check_list(rows, layout):
    """Pins that the new layout does not connect as the list gives them."""
    wanted = {}
    for instance, pin, net in rows:
        wanted[(instance, pin)] = net
    cells = {plain(name) for name in layout.components}
    nets = pin_nets(layout)
    misses = []
    for (instance, pin), net in wanted.items():
        actual, count = nets.get((instance, pin), (None, 0))
        if instance not in cells:
            misses.append(f"{instance} is not in the new layout")
        elif net is None and actual is not None and count > 1:
            misses.append(f"{instance}/{pin} is on {actual}, not open")
        elif net is not None and actual != net:
            misses.append(f"{instance}/{pin} is on {actual or 'no net'}, not {net}")
    return wanted, misses


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare_cells(old, new):
    changes = {"added": [], "removed": [], "moved": [], "resized": [], "status": []}
    for name in sorted(set(old.components) | set(new.components)):
        before = old.components.get(name)
        after = new.components.get(name)
        if before is None:
            changes["added"].append(plain(name))
        elif after is None:
            changes["removed"].append(plain(name))
        else:
            if before[0] != after[0]:
                changes["resized"].append(f"{plain(name)} {before[0]} to {after[0]}")
            if before[2:] != after[2:]:
                changes["moved"].append(plain(name))
            if before[1] != after[1]:
                changes["status"].append(f"{plain(name)} {before[1]} to {after[1]}")
    return changes


def compare_nets(old, new, layers):
    """Changed nets and the shapes added and removed on each layer."""
    routing = [name for name, kind in layers if kind == "routing"]
    routing_set = set(routing)
    rows = []
    totals = {side: Counter() for side in ("before", "after", "added", "removed")}
    for special in (False, True):
        old_nets = old.special if special else old.nets
        new_nets = new.special if special else new.nets
        for name in sorted(set(old_nets) | set(new_nets)):
            before = old_nets.get(name)
            after = new_nets.get(name)
            old_shapes, old_length = shapes(before[1], old.vias, routing_set) if before else (Counter(), Counter())
            if before and after and before[1] == after[1]:
                new_shapes, new_length = old_shapes, old_length
            else:
                new_shapes, new_length = shapes(after[1], new.vias, routing_set) if after else (Counter(), Counter())
            totals["before"].update(by_layer(old_shapes, old.vias))
            totals["after"].update(by_layer(new_shapes, new.vias))
            if before and after and before[0] == after[0] and old_shapes == new_shapes:
                continue
            totals["added"].update(by_layer(new_shapes - old_shapes, new.vias))
            totals["removed"].update(by_layer(old_shapes - new_shapes, old.vias))
            if before is None:
                change = "new"
            elif after is None:
                change = "removed"
            elif before[0] != after[0]:
                change = "reconnected"
            else:
                change = "rerouted"
            row = {"net": plain(name), "type": "special" if special else "signal", "change": change,
                   "pins_before": len(before[0]) if before else 0, "pins_after": len(after[0]) if after else 0}
            for layer in routing:
                row[f"{layer}_before_um"] = f"{old_length[layer] / old.units:.3f}"
                row[f"{layer}_after_um"] = f"{new_length[layer] / new.units:.3f}"
            row["total_before_um"] = f"{sum(old_length.values()) / old.units:.3f}"
            row["total_after_um"] = f"{sum(new_length.values()) / new.units:.3f}"
            rows.append(row)
    return rows, totals


def spare_rows(used, old, new, cells):
    old_nets = pin_nets(old)
    new_nets = pin_nets(new)
    rows = []
    names = {plain(name): name for name in new.components}
    for instance in used:
        master, _, x, y, orientation = new.components[names[instance]]
        pins = cells.get(master)
        if pins is None:
            connected = {pin for inst, pin in list(old_nets) + list(new_nets) if inst == instance}
            pins = [(pin, "") for pin in sorted(connected)]
        for pin, direction in pins:
            rows.append({"instance": instance, "cell": master, "x_um": f"{x / new.units:.3f}",
                         "y_um": f"{y / new.units:.3f}", "orientation": orientation, "pin": pin,
                         "direction": direction,
                         "net_before": old_nets.get((instance, pin), ("-",))[0],
                         "net_after": new_nets.get((instance, pin), ("-",))[0]})
    return rows


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_csv(path, header, rows, fields):
    partial = path + ".new"
    with open(partial, "w", newline="") as handle:
        handle.write(f"# {header}\n")
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(partial, path)


def listing(items, count=8):
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Record what a metal ECO changed between two final DEFs.")
    parser.add_argument("old_def", help="final DEF before the ECO")
    parser.add_argument("new_def", help="final DEF after the ECO")
    parser.add_argument("--list", required=True, help="the ECO's committed pin list")
    parser.add_argument("--out", required=True, help="folder for the record")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, TECH_LEF))
    parser.add_argument("--cell-lef", action="append",
                        help="standard cell LEF, for the pins of the used spares (the kit's three flavours "
                        "unless given)")
    arguments = parser.parse_args()
    cell_lefs = arguments.cell_lef or [os.path.join(PLATFORM, name) for name in CELL_LEFS]

    try:
        layers, tech_vias = read_tech(arguments.tech_lef)
        cells = read_cells(cell_lefs)
        rows = read_list(arguments.list)
        old = read_def(arguments.old_def, tech_vias)
        new = read_def(arguments.new_def, tech_vias)
    except (OSError, Unreadable) as error:
        print(f"ERROR {error}")
        return 1
    if old.design != new.design or old.units != new.units:
        print(f"ERROR {old.path} holds {old.design} at {old.units} units per um, {new.path} "
              f"{new.design} at {new.units}")
        return 1

    try:
        changes = compare_cells(old, new)
        nets, totals = compare_nets(old, new, layers)
    except (IndexError, ValueError, KeyError, TypeError) as error:
        print(f"ERROR reading the wiring: {error!r}")
        return 1
    wanted, misses = check_list(rows, new)
    used = sorted({instance for instance, _, _ in rows if instance.startswith("spare_")})
    placed = {plain(name) for name in new.components}
    spares = spare_rows([instance for instance in used if instance in placed], old, new, cells)
    pins_changed = sorted(plain(name) for name in set(old.pins) | set(new.pins)
                          if old.pins.get(name) != new.pins.get(name))

    # Record
    os.makedirs(arguments.out, exist_ok=True)
    source = f"Generated by scripts/eco_record.py from {arguments.old_def} and {arguments.new_def}"
    routing = [name for name, kind in layers if kind == "routing"]
    write_csv(os.path.join(arguments.out, "spares_used.csv"), source, spares,
              ["instance", "cell", "x_um", "y_um", "orientation", "pin", "direction", "net_before", "net_after"])
    write_csv(os.path.join(arguments.out, "nets_rerouted.csv"), source, nets,
              ["net", "type", "change", "pins_before", "pins_after"]
              + [f"{layer}_{side}_um" for layer in routing for side in ("before", "after")]
              + ["total_before_um", "total_after_um"])
    layer_rows = []
    for layer, kind in layers:
        added, removed = totals["added"][layer], totals["removed"][layer]
        layer_rows.append({"layer": layer, "type": kind, "shapes_before": totals["before"][layer],
                           "shapes_after": totals["after"][layer], "added": added, "removed": removed,
                           "changed": "yes" if added or removed else "no"})
    write_csv(os.path.join(arguments.out, "layers.csv"), source, layer_rows,
              ["layer", "type", "shapes_before", "shapes_after", "added", "removed", "changed"])

    # Summary
    clusters = Counter(SPARE_NAME.match(name).group(1) for name in used if SPARE_NAME.match(name))
    kinds = Counter(row["change"] for row in nets)
    changed_layers = [row["layer"] for row in layer_rows if row["changed"] == "yes"]
    held_layers = [row["layer"] for row in layer_rows if row["changed"] == "no"]
    moved_cells = sum(len(items) for items in changes.values())
    lines = [
        f"{source} with the pin list {arguments.list}",
        "",
        f"Design {new.design}, {len(old.components)} cells before and {len(new.components)} after.",
        f"Cells added {len(changes['added'])}, removed {len(changes['removed'])}, moved {len(changes['moved'])}, "
        f"resized {len(changes['resized'])}, placement status changed {len(changes['status'])}"
        + (", as a metal-only change requires." if moved_cells == 0 else ", which a metal-only change must not have."),
    ]
    for kind, items in changes.items():
        if items:
            lines.append(f"  {kind}: {listing(items)}")
    lines += [
        f"Top-level pins changed: {len(pins_changed)}" + (f" ({listing(pins_changed)})" if pins_changed else ""),
        f"Pin list: {len(rows)} rows on {len(wanted)} pins, "
        + (f"{len(misses)} not connected as listed in the new layout:" if misses
           else "every pin connected as listed in the new layout."),
    ]
    lines += [f"  {miss}" for miss in misses]

    # Pins of cells other than spares, and the used spare flops' clock and
    # scan pins, which integration and scan test follow
    old_nets = pin_nets(old)
    followed = [(instance, pin, net) for instance, pin, net in rows
                if not instance.startswith("spare_") or (SPARE_NAME.match(instance)
                                                         and instance.endswith("_sdf") and pin in ("CLK", "SE", "SI"))]
    if followed:
        lines.append("Pins of other cells, and the clock and scan pins of the spare flops:")
        for instance, pin, net in followed:
            before = old_nets.get((instance, pin), (None, 0))[0]
            lines.append(f"  {instance}/{pin}: {before or '-'} -> {net or '-'}")
    lines += [
        f"Spares used: {len(used)} in {len(clusters)} clusters ("
        + ", ".join(f"{name} {count}" for name, count in sorted(clusters.items())) + "), in spares_used.csv.",
        f"Nets changed: {len(nets)} ("
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + "), in nets_rerouted.csv, "
        f"with {sum(float(row['total_before_um']) for row in nets):.1f} um of wire before and "
        f"{sum(float(row['total_after_um']) for row in nets):.1f} um after.",
        "Layers changed: " + (", ".join(changed_layers) or "none") + ".",
        "Layers unchanged: " + (", ".join(held_layers) or "none") + ".",
        "A wire segment or patch counts once on its layer and a via once on each of its layers (layers.csv).",
    ]
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
