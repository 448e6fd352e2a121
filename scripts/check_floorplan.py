# ------------------------------------------------------------------------------
# check_floorplan.py
# Placed layout held to the floorplan and scan plan
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Starting utilization, from the netlist as placed (scan flops included) and
# without the cells that placement adds (taps, port and repair buffers, spare
# cells). The core's width is rounded to the nearest column of the site and M5
# grid (0.22 points at the slice's size), and placement's resizing adds a
# little more, so the placed figure must lie within half a point of the target.
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5

CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 400

REGISTER_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
SCAN_MASTERS = re.compile(r"^SDF")
PASS_THROUGH = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "HB": ("A", "Y")}
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"

LEVELS = {
    "svd_slice": {
        "sides": [("west", "chain_in_*"), ("east", "chain_out_*"), ("south", "*")],
        "macros": {"fakeregfile_128x64": "facing"},
        "utilization": True,
        "slice_row": False,
    },
    "ulithi_svd": {
        "sides": [("west", "s_axis_*"), ("east", "m_axis_*"), ("south", "*")],
        "macros": {"svd_slice": "R0", "fakeregfile_64x64": "MY"},
        "utilization": False,
        "slice_row": True,
    },
}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.split("#", 1)[0])
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    return settings


def read_pending(path):
    """Rows of the open-items list that name checks of this script."""
    pending = {}
    if not os.path.exists(path):
        return pending
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("floorplan/"):
                    pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    except OSError as error:
        raise Unreadable(f"pending list {path}: {error}")
    return pending


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        routing = limits["routing"]
        return routing["top_layer"], routing["top_supply_layer"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Unreadable(f"limits {path}: {error!r}")


def read_layout(def_path, lef_paths):
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Unreadable(f"missing or empty file {path}")
    tech = Tech()
    for path in lef_paths:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise Unreadable(f"{def_path} holds no placed design")
    return tech, design, block


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    """Check results, where a listed miss stays open instead of failing."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.open = 0
        self.names = set()

    def result(self, name, passed, detail):
        key = f"floorplan/{self.level}/{name}"
        self.names.add(name)
        if passed:
            print(f"PASS {name:<16} {detail}")
            if key in self.pending:
                print(f"FAIL {name:<16} signoff/pending lists {key}, which passes: remove the row")
                self.failures += 1
        elif key in self.pending:
            print(f"OPEN {name:<16} {detail} (pending: {self.pending[key]})")
            self.open += 1
        else:
            print(f"FAIL {name:<16} {detail}")
            self.failures += 1

    def unknown_rows(self):
        prefix = f"floorplan/{self.level}/"
        for key in sorted(self.pending):
            if key.startswith(prefix) and key[len(prefix):] not in self.names:
                print(f"FAIL {'pending':<16} signoff/pending lists {key}, which is no check of this script")
                self.failures += 1


def rect(item):
    box = item if isinstance(item, odb.Rect) else item.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def core_box(block):
    """The core as first laid out: its rows and the macros that cut them."""
    boxes = [rect(row) for row in block.getRows()]
    boxes += [rect(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not boxes:
        raise Unreadable("the layout has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def is_spare(inst):
    return inst.getName().replace("\\", "").startswith(SPARE_PREFIX)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise Unreadable(f"no layer {name} in the technology")
    return layer.getRoutingLevel()


def check_utilization(report, block, core_um=None):
    core = core_box(block)
    width = microns(block, core[2] - core[0])
    height = microns(block, core[3] - core[1])
    if core_um is not None:
        width, height = core_um
    used = 0
    spares = 0
    spare_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_MASTERS.match(master.getName()) or inst.getSourceType() == "TIMING":
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if is_spare(inst):
            spares += 1
            spare_area += area
            continue
        used += area
    percent = 100.0 * used / (width * height)
    detail = (f"{percent:.2f}% of the {width:.3f} x {height:.3f} um core in the netlist's cells and "
              f"macros as placed (plan {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT} points)")
    if spares:
        detail += f", {spares} spare cells aside, which add {100.0 * spare_area / (width * height):.2f}% of the core"
    report.result("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, detail)


def read_core(path):
    try:
        with open(path) as handle:
            fields = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        width, height = (float(value) for value in fields[0][:2])
    except (OSError, IndexError, ValueError) as error:
        raise Unreadable(f"core outline {path}: {error!r}")
    return width, height


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    pins = bterm.getBPins()
    if len(pins) == 0:
        return None
    for pin in pins:
        if pin.getPlacementStatus() == "NONE":
            return None
        box = pin.getBBox()
        if box.xMin() <= die.xMin():
            sides.add("west")
        if box.xMax() >= die.xMax():
            sides.add("east")
        if box.yMin() <= die.yMin():
            sides.add("south")
        if box.yMax() >= die.yMax():
            sides.add("north")
    return sides.pop() if len(sides) == 1 else ",".join(sorted(sides)) or "inside"


def check_pin_sides(report, block, plan):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next(side for side, pattern in plan["sides"] if fnmatch.fnmatchcase(name, pattern))
        side = pin_side(block, bterm)
        count += 1
        if side != wanted:
            wrong.append(f"{name} on {side or 'no side'}, not {wanted}")
    report.result("pin_sides", count > 0 and not wrong,
                  f"{count} ports checked" + ("" if not wrong else f", {len(wrong)} misplaced: " + "; ".join(wrong[:6])))


def check_chain_heights(report, block):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("chain_in_"):
            continue
        partner = block.findBTerm(name.replace("chain_in_", "chain_out_", 1))
        if partner is None or not bterm.getBPins() or not partner.getBPins():
            wrong.append(f"{name} has no placed partner")
            continue
        count += 1
        if bterm.getBBox().yCenter() != partner.getBBox().yCenter():
            wrong.append(name)
    report.result("chain_heights", count > 0 and not wrong,
                  f"{count} chain bits at equal heights west and east" if not wrong
                  else f"{len(wrong)} chain bits differ: " + ", ".join(wrong[:6]))


def check_macros(report, block, plan):
    core = core_box(block)
    centre = (core[0] + core[2]) // 2
    wrong = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        master = inst.getMaster().getName()
        orient = inst.getOrient()
        if master not in plan["macros"]:
            wrong.append(f"{inst.getName()} ({master}) has no planned orientation")
            continue
        wanted = plan["macros"][master]
        if wanted == "facing":
            # Pins lie on the west edge in R0, so the west column is mirrored
            box = rect(inst)
            wanted = "MY" if (box[0] + box[2]) // 2 < centre else "R0"
        if orient != wanted:
            wrong.append(f"{inst.getName()} {orient}, not {wanted}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    report.result("macro_orient", len(macros) > 0 and not wrong,
                  f"{len(macros)} macros" + ("" if not wrong else ": " + "; ".join(wrong[:6])))

    # Inside the die and clear of each other
    illegal = []
    boxes = [(inst.getName(), rect(inst)) for inst in macros]
    for name, box in boxes:
        if not contains(rect(block.getDieArea()), box):
            illegal.append(f"{name} leaves the die")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if overlap(box, other_box) > 0:
                illegal.append(f"{name} overlaps {other}")
    report.result("macro_legal", not illegal,
                  "inside the die, no overlap" if not illegal else "; ".join(illegal[:6]))


def check_slice_row(report, block):
    core = core_box(block)
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "svd_slice"),
                    key=lambda inst: rect(inst)[0])
    if len(slices) < 2:
        report.result("slice_row", False, f"{len(slices)} slices found")
        return
    rows = {rect(inst)[1] for inst in slices}
    top_gap = microns(block, core[3] - max(rect(inst)[3] for inst in slices))
    others = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != "svd_slice"]
    below = all(rect(inst)[3] <= min(rows) for inst in others)
    report.result("slice_row", len(rows) == 1 and top_gap < 1.0 and below,
                  f"{len(slices)} slices in {len(rows)} row(s), {top_gap:.3f} um below the core's north edge, "
                  f"other macros {'in the strip' if below else 'inside the row'}")

    # Channels between neighbours, under soft blockages, free of registers
    blockages = [rect(blockage) for blockage in block.getBlockages() if blockage.isSoft()]
    registers = [inst for inst in block.getInsts() if REGISTER_MASTERS.match(inst.getMaster().getName())]
    widths = []
    problems = []
    for west, east in zip(slices, slices[1:]):
        west_box, east_box = rect(west), rect(east)
        width = microns(block, east_box[0] - west_box[2])
        widths.append(width)
        if width > CHANNEL_MAX_UM + 0.0005 or width < 0:
            problems.append(f"{west.getName()} to {east.getName()} is {width:.3f} um")
        channel = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
        if not any(contains(box, channel) for box in blockages):
            problems.append(f"no soft blockage over {west.getName()} to {east.getName()}")
        inside = [inst.getName() for inst in registers
                  if overlap(rect(inst), channel) > 0]
        if inside:
            problems.append(f"{len(inside)} registers between {west.getName()} and {east.getName()}: "
                            + ", ".join(inside[:3]))
    report.result("channels", not problems,
                  f"{len(widths)} channels of {min(widths):.3f} to {max(widths):.3f} um, soft blockages, no registers"
                  if not problems else "; ".join(problems[:6]))


def next_links(net):
    """Scan inputs, macro scan pins and scan ports behind a net, through buffers and inverters."""
    found = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_MASTERS.match(master) and pin == "SI":
                found.append(("flop", inst))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                found.append(("macro", inst))
            else:
                for prefix, (input_pin, output_pin) in PASS_THROUGH.items():
                    if master.startswith(prefix) and pin == input_pin:
                        pending.append(inst.findITerm(output_pin).getNet())
    return found


def check_scan(report, block):
    starts = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    # Spare flops stay off the chains
    flops = [inst for inst in block.getInsts() if SCAN_MASTERS.match(inst.getMaster().getName())]
    spare_flops = {inst.getName() for inst in flops if is_spare(inst)}
    scan_flops = {inst.getName() for inst in flops} - spare_flops
    plain = [inst.getName() for inst in block.getInsts()
             if REGISTER_MASTERS.match(inst.getMaster().getName())
             and not SCAN_MASTERS.match(inst.getMaster().getName())
             and not inst.getMaster().getName().startswith("ICG")]
    on_chain = set()
    lengths = []
    problems = []
    for start in starts:
        net = start.getNet()
        length = 0
        while True:
            links = next_links(net) if net is not None else []
            if len(links) != 1:
                problems.append(f"{start.getName()} after {length} flops leads to {len(links)} places")
                break
            kind, target = links[0]
            if kind != "flop":
                break
            if target.getName() in on_chain:
                problems.append(f"{start.getName()} loops at {target.getName()}")
                break
            on_chain.add(target.getName())
            length += 1
            net = target.findITerm("QN").getNet()
        if length > 0:
            lengths.append(length)
        if length > CHAIN_MAX_FLOPS:
            problems.append(f"{start.getName()} holds {length} flops")
    missing = scan_flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    if plain:
        problems.append(f"{len(plain)} registers without scan, e.g. {plain[0]}")
    if not lengths:
        problems.append("no chain holds a flop")
    on_spares = sorted(on_chain & spare_flops)
    if on_spares:
        problems.append(f"{len(on_spares)} spare flops on a chain, e.g. {on_spares[0]}")
    left_out = f", {len(spare_flops)} spare flops left out" if spare_flops else ""
    report.result("scan_chains", not problems,
                  f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (limit {CHAIN_MAX_FLOPS}){left_out}"
                  if not problems else "; ".join(problems[:6]) + left_out)


def check_layers(report, block, settings, top_layer):
    tech = block.getTech()
    setting = settings.get("MAX_ROUTING_LAYER")
    report.result("layer_setting", setting == top_layer,
                  f"MAX_ROUTING_LAYER {setting}, the specification's top layer {top_layer}")
    limit = layer_number(tech, top_layer)
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}
    for master in masters.values():
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in mterm.getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > limit:
                        high.append(f"{master.getName()}/{mterm.getName()} on {box.getTechLayer().getName()}")
    report.result("signal_layers", not high,
                  f"signal pins on {top_layer} or below" if not high else "; ".join(sorted(set(high))[:6]))


def check_slice_abstract(report, block, top_layer, supply_layer):
    """The slice keeps to its own layers, so the top's M7 passes over it."""
    master = block.getDataBase().findMaster("svd_slice")
    if master is None:
        report.result("slice_layers", False, "no svd_slice abstract")
        return
    tech = block.getTech()
    limit = layer_number(tech, top_layer)
    high = []
    supply = set()
    for mterm in master.getMTerms():
        for pin in mterm.getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                if mterm.getSigType() in ("POWER", "GROUND"):
                    supply.add(layer.getName())
                elif layer.getRoutingLevel() > limit:
                    high.append(f"{mterm.getName()} on {layer.getName()}")
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getRoutingLevel() > limit:
            high.append(f"obstruction on {layer.getName()}")
    if supply != {supply_layer}:
        high.append(f"supply pins on {', '.join(sorted(supply)) or 'no layer'}, not {supply_layer}")
    report.result("slice_layers", not high,
                  f"slice pins and obstructions on {top_layer} or below, supply pins on {supply_layer}"
                  if not high else "; ".join(sorted(set(high))[:6]))


def check_tool(report, design, name, command):
    """An OpenROAD check whose error, not its return value, tells a failure."""
    try:
        caught = design.evalTclString(f"catch {{{command}}} check_message")
        message = design.evalTclString("set check_message")
    except Exception as error:
        report.result(name, False, f"{command}: {error}")
        return
    report.result(name, caught == "0", f"{command}: " + ("passed" if caught == "0" else message.strip()[:200]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan plan.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", help="placed DEF (build/LEVEL/placed.def)")
    parser.add_argument("--settings", help="flow settings (flow/LEVEL/config.mk)")
    parser.add_argument("--limits", help="locked limits (signoff/LEVEL.limits.toml)")
    parser.add_argument("--slice-lef", default="build/svd_slice/views/svd_slice.lef",
                        help="the slice's abstract, for the top")
    parser.add_argument("--core", help="file with a core width and height in um, which the "
                        "utilization check takes in place of the layout's own")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a listed miss (floorplan/LEVEL/CHECK) stays open")
    arguments = parser.parse_args()

    level = arguments.level
    plan = LEVELS[level]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef",
        "fakeregfile_128x64.lef")]
    if plan["slice_row"]:
        lefs.append(arguments.slice_lef)

    try:
        settings = read_settings(arguments.settings or f"flow/{level}/config.mk")
        pending = read_pending(arguments.pending)
        top_layer, _ = read_limits(arguments.limits or f"signoff/{level}.limits.toml")
        if plan["slice_row"]:
            slice_layers = read_limits("signoff/svd_slice.limits.toml")
        core_um = read_core(arguments.core) if arguments.core else None
        tech, design, block = read_layout(arguments.def_path or f"build/{level}/placed.def", lefs)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    print(f"check_floorplan: {level}, die {microns(block, block.getDieArea().dx()):.3f} x "
          f"{microns(block, block.getDieArea().dy()):.3f} um, {len(block.getInsts())} instances")
    report = Report(level, pending)
    try:
        if plan["utilization"]:
            check_utilization(report, block, core_um)
        check_pin_sides(report, block, plan)
        if level == "svd_slice":
            check_chain_heights(report, block)
        check_macros(report, block, plan)
        if plan["slice_row"]:
            check_slice_row(report, block)
        check_scan(report, block)
        check_layers(report, block, settings, top_layer)
        if plan["slice_row"]:
            check_slice_abstract(report, block, *slice_layers)
        check_tool(report, design, "placement", "check_placement -verbose")
        for net in ("VDD", "VSS"):
            check_tool(report, design, f"grid_{net}", f"check_power_grid -net {net}")
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    report.unknown_rows()
    verdict = "passed" if report.failures == 0 else f"failed {report.failures} checks"
    print(f"check_floorplan: {level} {verdict}, {report.open} open")
    return 1 if report.failures else 0


sys.exit(main())
