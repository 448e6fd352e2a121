# ------------------------------------------------------------------------------
# check_spares.py
# Spare clusters and revision tie cells of a layout
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SHARE_MIN_PCT = 1.0
SHARE_MAX_PCT = 3.0
CLUSTER_SPREAD_UM = 3.0
REACH_LIMIT_UM = {"svd_slice": 20.0, "ulithi_svd": 30.0}
REVISION_BITS = {"svd_slice": 0, "ulithi_svd": 4}

TIE_LOW = "TIELOx1_ASAP7_75t_L"
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"
CLUSTER_CELLS = {
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0":  "NOR2x1_ASAP7_75t_L",
    "nor2_1":  "NOR2x1_ASAP7_75t_L",
    "and2":    "AND2x2_ASAP7_75t_L",
    "or2":     "OR2x2_ASAP7_75t_L",
    "ao21":    "AO21x1_ASAP7_75t_L",
    "xor2":    "XOR2x1_ASAP7_75t_L",
    "inv_0":   "INVx2_ASAP7_75t_L",
    "inv_1":   "INVx2_ASAP7_75t_L",
    "buf":     "BUFx2_ASAP7_75t_L",
    "sdf":     "SDFHx1_ASAP7_75t_L",
    "tie":     TIE_LOW,
}

SPARE_NAME = re.compile(r"^spare_c(\d{3,})_(\w+)$")
TIE_NET = "{cluster}_low"
REVISION_NAME = re.compile(r"^(?:(.*)[./])?u_metal_revision[./]u_metal(\d+)_(lo|hi)$")
REVISION_PARENT = "u_apb_regs"
REGISTER_MASTERS = re.compile(r"^(DFF|SDF)")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_MASTERS = re.compile(r"^TIE(LO|HI)")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_pending(path):
    """Rows of the open-items list that name checks of this script."""
    pending = {}
    if not os.path.exists(path):
        return pending
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("spares/"):
                    pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    except OSError as error:
        raise Unreadable(f"pending list {path}: {error}")
    return pending


def read_eco(path):
    """Rows of a metal ECO's pin list as (instance, pin, net), in order."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"missing or empty pin list {path}")
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 4:
                    raise Unreadable(f"{path} line {number} has {len(fields)} fields, not stage, instance, pin "
                                     "and net")
                rows.append((fields[1], fields[2], None if fields[3] == "-" else fields[3]))
    except OSError as error:
        raise Unreadable(f"pin list {path}: {error}")
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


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


def plain(name):
    """A name as the netlist writes it, without the DEF's escapes."""
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def is_input(iterm):
    return iterm.getMTerm().getIoType() == "INPUT"


def pin_name(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def drivers(net):
    found = [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() in ("OUTPUT", "INOUT")]
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return found


def loads(net):
    found = [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() in ("INPUT", "INOUT")]
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
    return found


def is_open(iterm):
    net = iterm.getNet()
    if net is None:
        return True
    others = [other for other in net.getITerms() if other.getId() != iterm.getId()]
    return not others and len(net.getBTerms()) == 0


def tie_driver(net):
    """The one tie cell that drives a net, or None."""
    if net is None:
        return None
    found = drivers(net)
    if len(found) != 1 or not isinstance(found[0], odb.dbITerm):
        return None
    inst = found[0].getInst()
    return inst if TIE_MASTERS.match(inst.getMaster().getName()) else None


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def rect(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def centre(inst):
    box = rect(inst)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def short(master):
    return master.replace("_ASAP7_75t_L", "")


def listing(items, count=6):
    text = "; ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# ------------------------------------------------------------------------------
# Spare cells of the layout
# ------------------------------------------------------------------------------

class Spares:
    def __init__(self, block, used=()):
        self.block = block
        self.um = block.getDbUnitsPerMicron()
        self.used = set(used)
        self.cells = []
        self.by_name = {}
        self.clusters = {}
        self.strays = []
        for inst in block.getInsts():
            name = plain(inst.getName())
            if not name.startswith("spare_"):
                continue
            self.cells.append(inst)
            self.by_name[name] = inst
            match = SPARE_NAME.match(name)
            if match is None or match.group(2) not in CLUSTER_CELLS:
                self.strays.append(f"{name} has no cluster name")
                continue
            kind = match.group(2)
            master = inst.getMaster().getName()
            if master != CLUSTER_CELLS[kind]:
                self.strays.append(f"{name} is {short(master)}, not {short(CLUSTER_CELLS[kind])}")
                continue
            self.clusters.setdefault(f"spare_c{match.group(1)}", {})[kind] = inst

        self.faults = {name: self.cluster_faults(name, members) for name, members in self.clusters.items()}
        self.complete = sorted(name for name, faults in self.faults.items()
                               if not faults and not self.used_in(self.clusters[name]))
        self.flops = [inst for inst in self.cells if REGISTER_MASTERS.match(inst.getMaster().getName())]

    def cluster_faults(self, name, members):
        faults = []
        tie_net = TIE_NET.format(cluster=name)
        missing = [kind for kind in CLUSTER_CELLS if kind not in members]
        if missing:
            faults.append(f"{name} lacks {', '.join(missing)}")
        if "tie" in members:
            net = members["tie"].findITerm("L").getNet()
            if net is None or plain(net.getName()) != tie_net:
                faults.append(f"{name}_tie does not drive {tie_net}")
        for kind, inst in sorted(members.items()):
            if kind == "tie" or plain(inst.getName()) in self.used:
                continue
            for iterm in signal_pins(inst):
                net = iterm.getNet()
                if is_input(iterm) and (net is None or plain(net.getName()) != tie_net):
                    faults.append(f"{pin_name(iterm)} on {plain(net.getName()) if net else 'no net'}, "
                                  f"not {tie_net}")

        # Legalization must not split a cluster
        for inst, distance in self.spread(name):
            if distance > CLUSTER_SPREAD_UM:
                faults.append(f"{plain(inst.getName())} lies {distance:.2f} um from its cluster's centroid")
        return faults

    def used_in(self, members):
        return [kind for kind, inst in members.items() if plain(inst.getName()) in self.used]

    def spread(self, name):
        """Each cell of a cluster with its distance from the cluster's centroid."""
        cx, cy = self.centroid(name)
        found = []
        for _, inst in sorted(self.clusters[name].items()):
            x, y = centre(inst)
            found.append((inst, (abs(x - cx) + abs(y - cy)) / self.um))
        return found

    def centroid(self, name):
        points = [centre(inst) for inst in self.clusters[name].values()]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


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
        key = f"spares/{self.level}/{name}"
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

    def note(self, name, detail):
        self.names.add(name)
        print(f"INFO {name:<16} {detail}")

    def run(self, name, check, *arguments):
        # A check that stops on an error fails, rather than ending the report
        try:
            check(self, *arguments)
        except Exception as error:
            self.result(name, False, f"could not run: {error!r}")

    def unknown_rows(self):
        prefix = f"spares/{self.level}/"
        for key in sorted(self.pending):
            if key.startswith(prefix) and key[len(prefix):] not in self.names:
                print(f"FAIL {'pending':<16} signoff/pending lists {key}, which is no check of this script")
                self.failures += 1


def check_clusters(report, spares):
    counts = {}
    for inst in spares.cells:
        master = short(inst.getMaster().getName())
        counts[master] = counts.get(master, 0) + 1
    problems = list(spares.strays)
    for name in sorted(spares.faults):
        problems += spares.faults[name]
    incomplete = sum(1 for faults in spares.faults.values() if faults)
    if not spares.clusters:
        problems.append("no spare cluster found")
    tally = ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
    widest = max((distance for name in spares.clusters for _, distance in spares.spread(name)), default=0.0)
    detail = (f"{len(spares.complete)} complete clusters of {len(spares.clusters)}, cells within {widest:.2f} um "
              f"of their centroid (limit {CLUSTER_SPREAD_UM:.0f} um), {len(spares.cells)} spare cells")
    if tally:
        detail += f" ({tally})"
    holding = [name for name in sorted(spares.clusters) if spares.used_in(spares.clusters[name])]
    if holding:
        detail += f", {len(holding)} clusters with used cells"
    if problems:
        detail += f"; {incomplete} incomplete, {len(spares.strays)} outside a cluster: " + listing(problems)
    report.result("clusters", not problems, detail)


def check_share(report, spares):
    standard = 0
    for inst in spares.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_MASTERS.match(master.getName()):
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        standard += 1
    if standard == 0:
        report.result("share", False, "no placed standard cells")
        return
    percent = 100.0 * len(spares.cells) / standard
    report.result("share", SHARE_MIN_PCT <= percent <= SHARE_MAX_PCT,
                  f"{percent:.2f}% of the {standard} placed standard cells (fill, taps and decaps aside) are "
                  f"{len(spares.cells)} spare cells (limits {SHARE_MIN_PCT:.0f} to {SHARE_MAX_PCT:.0f}%)")


def farthest(spares, registers, centroids, limit_um):
    """The register farthest from its nearest cluster, and how many lie beyond the limit."""
    worst = (-1.0, None, None)
    beyond = 0
    for inst in registers:
        x, y = centre(inst)
        distance, nearest = min((abs(x - cx) + abs(y - cy), name) for name, (cx, cy) in centroids)
        distance /= spares.um
        beyond += distance > limit_um
        if distance > worst[0]:
            worst = (distance, inst, nearest)
    return worst + (beyond,)


def check_reach(report, spares, limit_um):
    flops = {inst.getId() for inst in spares.flops}
    registers = [inst for inst in spares.block.getInsts()
                 if REGISTER_MASTERS.match(inst.getMaster().getName()) and inst.getId() not in flops]
    centroids = [(name, spares.centroid(name)) for name in spares.complete]
    if not registers or not centroids:
        report.result("reach", False, f"{len(registers)} registers and {len(centroids)} complete clusters, "
                      "so no distance can be measured")
        return
    distance, inst, nearest, beyond = farthest(spares, registers, centroids, limit_um)
    report.result("reach", beyond == 0,
                  f"{distance:.2f} um from {plain(inst.getName())} to the centroid of {nearest}, the farthest of "
                  f"{len(registers)} registers (limit {limit_um:.0f} um)"
                  + (f", {beyond} registers beyond it" if beyond else ""))


def check_channels(report, spares, level):
    slices = sorted((inst for inst in spares.block.getInsts() if inst.getMaster().getName() == "svd_slice"),
                    key=lambda inst: rect(inst)[0])
    if level == "svd_slice":
        report.result("flop_channels", not slices, "svd_slice has no channels" if not slices
                      else f"{len(slices)} slice instances in the slice level")
        return
    if len(slices) < 2:
        report.result("flop_channels", False, f"{len(slices)} slices found, so no channel can be measured")
        return
    channels = []
    for west, east in zip(slices, slices[1:]):
        west_box, east_box = rect(west), rect(east)
        channels.append((plain(west.getName()), plain(east.getName()),
                         (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))))
    inside = []
    for inst in spares.flops:
        for west, east, box in channels:
            if overlap(rect(inst), box) > 0:
                inside.append(f"{plain(inst.getName())} between {west} and {east}")
    report.result("flop_channels", bool(spares.flops) and not inside,
                  f"{len(spares.flops)} spare flops, none in the {len(channels)} channels" if not inside
                  else "spare flops in a channel: " + listing(inside))


def check_flop_pins(report, spares):
    problems = []
    flops = [inst for inst in spares.flops if plain(inst.getName()) not in spares.used]
    for inst in flops:
        name = plain(inst.getName())
        match = SPARE_NAME.match(name)
        tie_net = TIE_NET.format(cluster=f"spare_c{match.group(1)}") if match else None
        for iterm in signal_pins(inst):
            net = iterm.getNet()
            if is_input(iterm):
                if net is None or plain(net.getName()) != tie_net:
                    problems.append(f"{pin_name(iterm)} on {plain(net.getName()) if net else 'no net'}")
            elif not is_open(iterm):
                problems.append(f"{pin_name(iterm)} drives {plain(net.getName())}")
    used = len(spares.flops) - len(flops)
    detail = (f"{len(flops)} {'unused ' if used else ''}spare flops with every input on their cluster's tie net "
              "and QN open, so on no scan chain or clock net")
    if used:
        detail += f" ({used} used, judged with the listed pins)"
    report.result("flop_pins", bool(flops) and not problems,
                  detail if not problems else "spare flop pins off their tie net: " + listing(problems))


def check_ties(report, spares):
    inputs = 0
    outputs = 0
    problems = []
    tie_cells = []
    for inst in spares.cells:
        if TIE_MASTERS.match(inst.getMaster().getName()):
            tie_cells.append(inst)
            continue
        for iterm in signal_pins(inst):
            if is_input(iterm):
                inputs += 1
                if tie_driver(iterm.getNet()) is None:
                    net = iterm.getNet()
                    problems.append(f"{pin_name(iterm)} on {plain(net.getName()) if net else 'no net'}, "
                                    "which no tie cell drives")
            else:
                outputs += 1
                if not is_open(iterm):
                    problems.append(f"{pin_name(iterm)} drives {plain(iterm.getNet().getName())}")

    # A spare tie cell serves spare inputs only
    spare_ids = {inst.getId() for inst in spares.cells}
    for inst in tie_cells:
        for iterm in signal_pins(inst):
            net = iterm.getNet()
            if net is None:
                continue
            others = [load for load in loads(net)
                      if not isinstance(load, odb.dbITerm) or load.getInst().getId() not in spare_ids]
            if others:
                problems.append(f"{plain(net.getName())} of {plain(inst.getName())} also drives "
                                f"{len(others)} pins of the design")
    report.result("tie_inputs", inputs > 0 and not problems,
                  f"{inputs} spare inputs on tie-driven nets, {outputs} spare outputs open, "
                  f"{len(tie_cells)} spare tie cells serving spares only" if not problems
                  else listing(problems))


def revision_cells(block):
    found = {}
    for inst in block.getInsts():
        match = REVISION_NAME.match(plain(inst.getName()))
        if match:
            found[(int(match.group(2)), match.group(3))] = (match.group(1) or "", inst)
    return found


def check_revision(report, block, level, revision=None):
    found = revision_cells(block)
    bits = REVISION_BITS[level]
    if bits == 0:
        report.result("revision", not found,
                      f"{level} has no revision bits" if not found
                      else f"{len(found)} revision tie cells in {level}, which has no revision bits: "
                      + listing(sorted(plain(inst.getName()) for _, inst in found.values())))
        return

    problems = []
    wanted = {(bit, side) for bit in range(bits) for side in ("lo", "hi")}
    for key in sorted(set(found) - wanted):
        problems.append(f"unexpected {plain(found[key][1].getName())}")
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    for bit in range(bits):
        low = found.get((bit, "lo"))
        high = found.get((bit, "hi"))
        if low is None or high is None:
            problems.append(f"bit {bit} lacks its tie-{'low' if low is None else 'high'} cell")
            continue
        for (parent, inst), master in ((low, TIE_LOW), (high, TIE_HIGH)):
            if parent != REVISION_PARENT:
                problems.append(f"{plain(inst.getName())} is not under {REVISION_PARENT}")
            if inst.getMaster().getName() != master:
                problems.append(f"{plain(inst.getName())} is {short(inst.getMaster().getName())}, not {short(master)}")
        low, high = low[1], high[1]
        low_box, high_box = rect(low), rect(high)
        in_row = any(start <= min(low_box[0], high_box[0]) and max(low_box[2], high_box[2]) <= end
                     for start, end in rows.get(low_box[1], []))
        abutted = low_box[2] == high_box[0] or high_box[2] == low_box[0]
        if low_box[1] != high_box[1] or not in_row:
            problems.append(f"bit {bit} tie cells not in one row (y {low_box[1] / block.getDbUnitsPerMicron():.3f} "
                            f"and {high_box[1] / block.getDbUnitsPerMicron():.3f} um)")
        elif not abutted:
            gap = max(high_box[0] - low_box[2], low_box[0] - high_box[2]) / block.getDbUnitsPerMicron()
            problems.append(f"bit {bit} tie cells {gap:.3f} um apart, not abutted")
        # A set bit takes its net from the tie-high and leaves the tie-low open
        if revision is not None and revision >> bit & 1:
            driver, spare, driven, idle = high, low, "H", "L"
        else:
            driver, spare, driven, idle = low, high, "L", "H"
        output = driver.findITerm(driven)
        net = output.getNet() if output else None
        if net is None or not loads(net):
            problems.append(f"bit {bit} tie-{'high' if driven == 'H' else 'low'} drives no load")
        output = spare.findITerm(idle)
        if output is None or not is_open(output):
            problems.append(f"bit {bit} tie-{'high' if idle == 'H' else 'low'} output is not open")
    if revision is None:
        detail = f"{bits} revision bits, each tie-low loaded and abutted in its row by an open tie-high"
    else:
        sides = []
        for value, text in ((1, "from a loaded tie-high with the tie-low open"),
                            (0, "from a loaded tie-low with the tie-high open")):
            chosen = [str(bit) for bit in range(bits) if revision >> bit & 1 == value]
            if chosen:
                names = chosen[0] if len(chosen) == 1 else ", ".join(chosen[:-1]) + " and " + chosen[-1]
                sides.append(f"{'bit' if len(chosen) == 1 else 'bits'} {names} {text}")
        detail = f"metal revision {revision} in {bits} bits, each pair abutted in its row, " + ", ".join(sides)
    report.result("revision", not problems, detail if not problems else listing(problems))


# ------------------------------------------------------------------------------
# Checks of a metal ECO
# ------------------------------------------------------------------------------

def used_spares(rows):
    return sorted({plain(instance) for instance, _, _ in rows if plain(instance).startswith("spare_")})


def check_eco_pins(report, spares, rows):
    # Rows run in order, so the last row of a pin gives its net
    wanted = {}
    for instance, pin, net_name in rows:
        wanted[(plain(instance), pin)] = net_name
    problems = []
    missing = set()
    listed = {"spare": 0, "other": 0}
    for (instance, pin), net_name in wanted.items():
        inst = spares.by_name.get(instance) or spares.block.findInst(instance)
        if inst is None:
            inst = next((item for item in spares.block.getInsts() if plain(item.getName()) == instance), None)
        if inst is None:
            if instance not in missing:
                problems.append(f"{instance} is in the list but not in the layout")
                missing.add(instance)
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            problems.append(f"{instance} ({short(inst.getMaster().getName())}) has no pin {pin}")
            continue
        net = iterm.getNet()
        if net_name is None:
            if not is_open(iterm):
                problems.append(f"{pin_name(iterm)} on {plain(net.getName())}, not open")
                continue
        elif net is None or plain(net.getName()) != plain(net_name):
            problems.append(f"{pin_name(iterm)} on {plain(net.getName()) if net else 'no net'}, "
                            f"not {plain(net_name)}")
            continue
        listed["spare" if instance.startswith("spare_") else "other"] += 1

    # Used spares keep their cell, and the pins that no row names stay tied or open
    unlisted = 0
    for name in sorted(spares.used - missing):
        inst = spares.by_name[name]
        match = SPARE_NAME.match(name)
        master = inst.getMaster().getName()
        if match is None or match.group(2) not in CLUSTER_CELLS:
            problems.append(f"{name} has no cluster name")
            continue
        if master != CLUSTER_CELLS[match.group(2)]:
            problems.append(f"{name} is {short(master)}, not {short(CLUSTER_CELLS[match.group(2)])}")
        tie_net = TIE_NET.format(cluster=f"spare_c{match.group(1)}")
        for iterm in signal_pins(inst):
            if (name, iterm.getMTerm().getName()) in wanted:
                continue
            unlisted += 1
            net = iterm.getNet()
            if is_input(iterm) and (net is None or plain(net.getName()) != tie_net):
                problems.append(f"{pin_name(iterm)} is in no row and on {plain(net.getName()) if net else 'no net'}, "
                                f"not {tie_net}")
            elif not is_input(iterm) and net is not None and loads(net):
                problems.append(f"{pin_name(iterm)} is in no row and drives {plain(net.getName())}")

    clusters = sorted({SPARE_NAME.match(name).group(1) for name in spares.used if SPARE_NAME.match(name)})
    report.result("eco_pins", bool(spares.used) and not problems,
                  f"{len(spares.used)} spares used in {len(clusters)} clusters "
                  f"({', '.join('spare_c' + number for number in clusters)}), {listed['spare']} of their pins and "
                  f"{listed['other']} pins of other cells on the listed nets, and {unlisted} pins of used spares in "
                  "no row, tied or open" if not problems else listing(problems))


def check_unused(report, spares):
    inputs = 0
    outputs = 0
    cells = 0
    problems = []
    for name, members in sorted(spares.clusters.items()):
        tie = members.get("tie")
        tie_net = TIE_NET.format(cluster=name)
        for kind, inst in sorted(members.items()):
            if kind == "tie" or plain(inst.getName()) in spares.used:
                continue
            cells += 1
            for iterm in signal_pins(inst):
                net = iterm.getNet()
                if is_input(iterm):
                    inputs += 1
                    driver = tie_driver(net)
                    if (net is None or plain(net.getName()) != tie_net or tie is None or driver is None
                            or driver.getId() != tie.getId()):
                        problems.append(f"{pin_name(iterm)} on {plain(net.getName()) if net else 'no net'}, "
                                        f"not {tie_net} from {name}_tie")
                else:
                    outputs += 1
                    if net is not None and loads(net):
                        problems.append(f"{pin_name(iterm)} drives loads on {plain(net.getName())}")

        # A cluster's tie net serves its own spares only
        output = tie.findITerm("L") if tie else None
        net = output.getNet() if output else None
        if net is None:
            continue
        own = {inst.getId() for inst in members.values()}
        others = [load for load in loads(net)
                  if not isinstance(load, odb.dbITerm) or load.getInst().getId() not in own]
        if others:
            problems.append(f"{plain(net.getName())} of {name}_tie also drives {len(others)} pins outside its "
                            "cluster")
    report.result("tie_inputs", inputs > 0 and not problems,
                  f"{cells} unused spare cells with their {inputs} inputs on their own cluster's tie net and its "
                  f"TIELO, {outputs} outputs with no load, every tie net serving its own cluster only"
                  if not problems else listing(problems))


def note_left(report, spares):
    kinds = {}
    cells = {}
    for members in spares.clusters.values():
        for kind, inst in members.items():
            if kind == "tie":
                continue
            unused = plain(inst.getName()) not in spares.used
            for counts, key in ((kinds, kind), (cells, short(inst.getMaster().getName()))):
                left, total = counts.get(key, (0, 0))
                counts[key] = (left + unused, total + 1)
    left = sum(count for count, _ in cells.values())
    total = sum(count for _, count in cells.values())
    report.note("left", f"{left} of {total} spare cells unused, tie cells aside, by cell: "
                + ", ".join(f"{cell} {count} of {whole}" for cell, (count, whole) in sorted(cells.items())))
    report.note("left", "by kind: " + ", ".join(f"{kind} {kinds[kind][0]} of {kinds[kind][1]}"
                                                for kind in CLUSTER_CELLS if kind in kinds))


def note_reach(report, spares, limit_um):
    # A used spare flop is a register of the design now
    idle = {inst.getId() for inst in spares.flops if plain(inst.getName()) not in spares.used}
    registers = [inst for inst in spares.block.getInsts()
                 if REGISTER_MASTERS.match(inst.getMaster().getName()) and inst.getId() not in idle]
    centroids = [(name, spares.centroid(name)) for name in spares.complete]
    if not registers or not centroids:
        report.result("reach", False, f"{len(registers)} registers and {len(centroids)} complete clusters, "
                      "so no distance can be measured")
        return
    distance, inst, nearest, beyond = farthest(spares, registers, centroids, limit_um)
    report.note("reach", f"{distance:.2f} um from {plain(inst.getName())} to the centroid of {nearest}, the "
                f"farthest of {len(registers)} registers from the {len(centroids)} complete clusters; "
                + (f"{beyond} registers lie beyond the 1.4 limit of {limit_um:.0f} um" if beyond
                   else f"every register lies within the 1.4 limit of {limit_um:.0f} um"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check_eco(report, spares, level, eco, rows, revision):
    print(f"check_spares: metal ECO {eco} ({len(rows)} rows) at metal revision {revision}")
    print("check_spares: judged are clusters, share, flop_channels, flop_pins, eco_pins, tie_inputs and "
          "revision; left and reach are reported, not judged, because the ECO uses up clusters")
    report.run("clusters", check_clusters, spares)
    report.run("share", check_share, spares)
    report.run("flop_channels", check_channels, spares, level)
    report.run("flop_pins", check_flop_pins, spares)
    report.run("eco_pins", check_eco_pins, spares, rows)
    report.run("tie_inputs", check_unused, spares)
    report.run("revision", check_revision, spares.block, level, revision)
    report.run("left", note_left, spares)
    report.run("reach", note_reach, spares, REACH_LIMIT_UM[level])

    verdict = "passed" if report.failures == 0 else f"failed {report.failures} checks"
    print(f"check_spares: {level} {verdict} against {eco} at metal revision {revision}")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a level's spare cells and revision tie cells to the plan.")
    parser.add_argument("level", choices=sorted(REACH_LIMIT_UM))
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--slice-lef", default="build/svd_slice_spare/views/svd_slice.lef",
                        help="the slice's abstract, for the top")
    parser.add_argument("--pending", help="open items, signoff/pending unless given; a listed miss "
                        "(spares/LEVEL/CHECK) stays open")
    parser.add_argument("--eco", metavar="LIST", help="pin list of a metal ECO; its layout is judged against it, "
                        "and no open-items list is read")
    parser.add_argument("--metal-revision", type=int, default=0, metavar="N",
                        help="metal revision that the ECO sets (default 0)")
    arguments = parser.parse_args()

    level = arguments.level
    eco = arguments.eco
    revision = arguments.metal_revision
    if eco is None and revision != 0:
        parser.error("--metal-revision needs --eco")
    if eco is not None and arguments.pending is not None:
        parser.error("--pending cannot be given with --eco, whose results are never open items")
    if not 0 <= revision < 2 ** REVISION_BITS[level]:
        parser.error(f"{level} holds {REVISION_BITS[level]} metal revision bits, so no revision {revision}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef",
        "fakeregfile_128x64.lef")]
    if level == "ulithi_svd":
        lefs.append(arguments.slice_lef)

    # The block lives only as long as its design, so both stay referenced
    try:
        pending = {} if eco else read_pending(arguments.pending or "signoff/pending")
        rows = read_eco(eco) if eco else []
        tech, design, block = read_layout(arguments.def_path, lefs)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    except Exception as error:
        print(f"ERROR reading {arguments.def_path}: {error!r}")
        return 2

    print(f"check_spares: {level} from {arguments.def_path}, {len(block.getInsts())} instances")
    report = Report(level, pending)
    try:
        spares = Spares(block, used_spares(rows))
    except Exception as error:
        print(f"ERROR collecting the spare cells: {error!r}")
        return 2
    if eco:
        return check_eco(report, spares, level, eco, rows, revision)
    report.run("clusters", check_clusters, spares)
    report.run("share", check_share, spares)
    report.run("reach", check_reach, spares, REACH_LIMIT_UM[level])
    report.run("flop_channels", check_channels, spares, level)
    report.run("flop_pins", check_flop_pins, spares)
    report.run("tie_inputs", check_ties, spares)
    report.run("revision", check_revision, block, level)

    report.unknown_rows()
    verdict = "passed" if report.failures == 0 else f"failed {report.failures} checks"
    print(f"check_spares: {level} {verdict}, {report.open} open")
    return 1 if report.failures else 0


sys.exit(main())
