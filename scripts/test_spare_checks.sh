#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# test_spare_checks.sh
# Bad layouts that the spare check must reject
# ------------------------------------------------------------------------------

# Run as scripts/test_spare_checks.sh GOOD_SLICE_DEF GOOD_TOP_DEF WORKDIR
# [GOOD_ECO_TOP_DEF], with the slice abstract for the top in SLICE_LEF. The
# ECO top is checked against the pin list in ECO_LIST at the metal revision
# in METAL_REVISION.
set -uo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 GOOD_SLICE_DEF GOOD_TOP_DEF WORKDIR [GOOD_ECO_TOP_DEF]" >&2
    exit 2
fi
good_slice=$1
good_top=$2
work=$3
good_eco=${4:-}
slice_lef=${SLICE_LEF:-build/svd_slice_spare/views/svd_slice.lef}
eco_list=${ECO_LIST:-flow/ulithi_svd_metal/eco.tsv}
metal_revision=${METAL_REVISION:-1}
check=$(cd "$(dirname "$0")" && pwd)/check_spares.py
mkdir -p "$work" || exit 2

# ------------------------------------------------------------------------------
# Bad copies
# ------------------------------------------------------------------------------

# Each case reads a good layout in the layout tool, spoils one thing and
# writes the copy
cat > "$work/spoil.py" <<'PYTHON'
import os
import re
import sys

import odb
from openroad import Design, Tech

REACH_LIMIT_UM = 20.0
SPARE_NAME = re.compile(r"^(spare_c\d{3,})_(\w+)$")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clusters_of(block):
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(plain(inst.getName()))
        if match:
            clusters.setdefault(match.group(1), []).append(inst)
    if not clusters:
        raise RuntimeError("the layout holds no spare cluster")
    return clusters


def member(block, kind):
    name, insts = sorted(clusters_of(block).items())[0]
    return name, next(inst for inst in insts if plain(inst.getName()) == f"{name}_{kind}")


def move(inst, x, y):
    # A fixed cell must be released before it can move
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus(status)


def flop_in_channel(block):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "svd_slice"),
                    key=lambda inst: inst.getBBox().xMin())
    if len(slices) < 2:
        raise RuntimeError("fewer than two slices, so no channel")
    west, east = slices[0].getBBox(), slices[1].getBBox()
    _, flop = member(block, "sdf")
    move(flop, (west.xMax() + east.xMin() - flop.getMaster().getWidth()) / 2, (west.yMin() + west.yMax()) / 2)
    return f"{plain(flop.getName())} moved into the channel east of {plain(slices[0].getName())}"


def xor2_removed(block):
    _, inst = member(block, "xor2")
    name = plain(inst.getName())
    odb.dbInst.destroy(inst)
    return f"{name} removed"


def cell_strayed(block):
    _, inst = member(block, "buf")
    x, y = inst.getLocation()
    move(inst, x + 10 * block.getDbUnitsPerMicron(), y)
    return f"{plain(inst.getName())} moved 10 um east of its cluster"


def tie_high_apart(block):
    highs = sorted((inst for inst in block.getInsts()
                    if re.search(r"u_metal_revision[./]u_metal\d+_hi$", plain(inst.getName()))),
                   key=lambda inst: plain(inst.getName()))
    if not highs:
        raise RuntimeError("the layout holds no revision tie-high cell")
    x, y = highs[0].getLocation()
    move(highs[0], x + 5 * block.getDbUnitsPerMicron(), y)
    return f"{plain(highs[0].getName())} moved 5 um east"


def input_on_design_net(block):
    name, gate = member(block, "nand2_0")
    design_net = None
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if plain(inst.getName()).startswith("spare_") or not re.match(r"^(DFF|SDF)", inst.getMaster().getName()):
            continue
        output = inst.findITerm("QN") or inst.findITerm("Q")
        if output is not None and output.getNet() is not None:
            design_net = output.getNet()
            break
    if design_net is None:
        raise RuntimeError("no register output net found")
    pin = gate.findITerm("A")
    tie_net = plain(pin.getNet().getName()) if pin.getNet() else "no net"
    pin.disconnect()
    pin.connect(design_net)
    return f"{plain(gate.getName())}/A moved from {tie_net} to {plain(design_net.getName())}"


def cluster_removed(block):
    """The cluster whose loss leaves a register farthest from the rest goes."""
    um = block.getDbUnitsPerMicron()
    clusters = clusters_of(block)
    centroids = {}
    for name, insts in clusters.items():
        points = [centre(inst) for inst in insts]
        centroids[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = [centre(inst) for inst in block.getInsts()
                 if re.match(r"^(DFF|SDF)", inst.getMaster().getName())
                 and not plain(inst.getName()).startswith("spare_")]
    best = (-1.0, None)
    for removed in sorted(clusters):
        others = [point for name, point in centroids.items() if name != removed]
        worst = max(min(abs(x - cx) + abs(y - cy) for cx, cy in others) for x, y in registers) / um
        best = max(best, (worst, removed))
    worst, removed = best
    if worst <= REACH_LIMIT_UM:
        raise RuntimeError(f"no single cluster leaves a register beyond {REACH_LIMIT_UM} um ({worst:.2f} um at most)")
    tie = next(inst for inst in clusters[removed] if plain(inst.getName()) == f"{removed}_tie")
    net = tie.findITerm("L").getNet()
    for inst in clusters[removed]:
        odb.dbInst.destroy(inst)
    if net is not None:
        odb.dbNet.destroy(net)
    return f"{removed} removed, leaving a register {worst:.2f} um from the nearest cluster"


# Cases on the ECO top, which find its used and unused spares by their nets

def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getIoType() == "INPUT"
            and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def on_tie_net(iterm, cluster):
    net = iterm.getNet()
    return net is not None and plain(net.getName()) == f"{cluster}_low"


def used_spares(block):
    found = []
    for name, insts in sorted(clusters_of(block).items()):
        for inst in sorted(insts, key=lambda inst: plain(inst.getName())):
            if any(not on_tie_net(iterm, name) for iterm in signal_inputs(inst)):
                found.append((name, inst))
    if not found:
        raise RuntimeError("the layout holds no used spare")
    return found


def unused_member(block, kind):
    for name, insts in sorted(clusters_of(block).items()):
        if all(on_tie_net(iterm, name) for inst in insts for iterm in signal_inputs(inst)):
            return name, next(inst for inst in insts if plain(inst.getName()) == f"{name}_{kind}")
    raise RuntimeError("the layout holds no unused cluster")


def register_net(block):
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        name = plain(inst.getName())
        if name.startswith("spare_") or not re.match(r"^(DFF|SDF)", inst.getMaster().getName()):
            continue
        output = inst.findITerm("QN") or inst.findITerm("Q")
        if output is not None and output.getNet() is not None and len(output.getNet().getITerms()) > 1:
            return output.getNet()
    raise RuntimeError("no register output net found")


def used_input_tied(block):
    name, inst = used_spares(block)[0]
    pin = next(iterm for iterm in signal_inputs(inst) if not on_tie_net(iterm, name))
    net_name = plain(pin.getNet().getName()) if pin.getNet() else "no net"
    pin.disconnect()
    pin.connect(block.findNet(f"{name}_low"))
    return f"{plain(inst.getName())}/{pin.getMTerm().getName()} moved from {net_name} back to {name}_low"


def unused_input_wired(block):
    name, gate = unused_member(block, "nand2_0")
    design_net = register_net(block)
    pin = gate.findITerm("A")
    pin.disconnect()
    pin.connect(design_net)
    return f"{plain(gate.getName())}/A moved from {name}_low to {plain(design_net.getName())}"


def unused_output_loaded(block):
    _, inverter = unused_member(block, "inv_0")
    design_net = register_net(block)
    load = next(iterm for iterm in design_net.getITerms() if iterm.getMTerm().getIoType() == "INPUT")
    net = odb.dbNet.create(block, "spoilt_load")
    load.disconnect()
    load.connect(net)
    inverter.findITerm("Y").connect(net)
    return (f"{plain(inverter.getName())}/Y drives {plain(load.getInst().getName())}/{load.getMTerm().getName()}, "
            f"taken off {plain(design_net.getName())}")


def revision_bit_low(block):
    cells = {}
    for inst in block.getInsts():
        match = re.search(r"u_metal_revision[./]u_metal0_(lo|hi)$", plain(inst.getName()))
        if match:
            cells[match.group(1)] = inst
    if len(cells) != 2:
        raise RuntimeError("the layout lacks a revision tie cell of bit 0")
    high = cells["hi"].findITerm("H")
    net = high.getNet()
    if net is None:
        raise RuntimeError("bit 0 is not on its tie-high")
    high.disconnect()
    cells["lo"].findITerm("L").connect(net)
    return (f"{plain(net.getName())} moved from {plain(cells['hi'].getName())}/H back to "
            f"{plain(cells['lo'].getName())}/L")


def used_spare_resized(block):
    inst = next((inst for _, inst in used_spares(block)
                 if inst.getMaster().getName() == "NAND2x1_ASAP7_75t_L"), None)
    master = block.getDataBase().findMaster("NAND2x1p5_ASAP7_75t_L")
    if inst is None or master is None or not inst.swapMaster(master):
        raise RuntimeError("no used NAND2x1 spare could be resized")
    return f"{plain(inst.getName())} resized to NAND2x1p5"


case, level, good, bad, slice_lef = sys.argv[1:6]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
tech = Tech()
for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef"):
    tech.readLef(os.path.join(platform, name))
if level == "ulithi_svd":
    tech.readLef(slice_lef)
design = Design(tech)
design.readDef(good)
change = globals()[case](design.getBlock())
design.writeDef(bad)
print(f"SPOILT {case}: {change}")
PYTHON

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

misbehaved=0

run_check() {
    openroad -python -exit "$check" "$1" --def "$2" --slice-lef "$slice_lef" --pending /dev/null > "$3" 2>&1
}

# The ECO mode reads no open-items list
run_eco_check() {
    openroad -python -exit "$check" "$1" --def "$2" --slice-lef "$slice_lef" --eco "$eco_list" \
        --metal-revision "$metal_revision" > "$3" 2>&1
}

failed_items() {
    awk '/^FAIL / {print $2}' "$1" | sort -u | paste -sd, -
}

# A good layout passes: name, level, layout, check
good_case() {
    local log=$work/$1.log
    "$4" "$2" "$3" "$log"
    local status=$?
    local failed
    failed=$(failed_items "$log")
    if [ $status -eq 0 ] && [ -z "$failed" ]; then
        printf 'PASS %-22s check_spares passed %s\n' "$1" "$3"
    else
        printf 'FAIL %-22s check_spares exited %s, failed %s (%s)\n' "$1" "$status" "${failed:-nothing}" "$log"
        misbehaved=$((misbehaved + 1))
    fi
}

# A bad copy of a good layout fails at its item: case, level, good layout,
# item, check
bad_case() {
    local case=$1 level=$2 good=$3 item=$4 checker=$5
    local bad=$work/$case.def
    local log=$work/$case.log
    rm -f "$bad"
    openroad -python -exit "$work/spoil.py" "$case" "$level" "$good" "$bad" "$slice_lef" > "$log" 2>&1
    local status=$?
    local change
    change=$(sed -n "s/^SPOILT $case: //p" "$log")
    if [ $status -ne 0 ] || [ -z "$change" ] || [ ! -s "$bad" ]; then
        printf 'FAIL %-22s the bad layout could not be written (%s)\n' "$case" "$log"
        misbehaved=$((misbehaved + 1))
        return
    fi
    "$checker" "$level" "$bad" "$work/$case.check.log"
    status=$?
    local failed
    failed=$(failed_items "$work/$case.check.log")
    if [ $status -eq 1 ] && grep -q "^FAIL $item " "$work/$case.check.log"; then
        printf 'PASS %-22s %s: failed %s\n' "$case" "$change" "$failed"
    else
        printf 'FAIL %-22s %s: check_spares exited %s, failed %s, not %s (%s)\n' "$case" "$change" "$status" \
            "${failed:-nothing}" "$item" "$work/$case.check.log"
        misbehaved=$((misbehaved + 1))
    fi
}

# Release 1.4 layouts
good_case good_svd_slice svd_slice "$good_slice" run_check
good_case good_ulithi_svd ulithi_svd "$good_top" run_check

while read -r case level item; do
    if [ "$level" = svd_slice ]; then good=$good_slice; else good=$good_top; fi
    bad_case "$case" "$level" "$good" "$item" run_check
done <<'CASES'
flop_in_channel     ulithi_svd  flop_channels
xor2_removed        svd_slice   clusters
cell_strayed        svd_slice   clusters
tie_high_apart      ulithi_svd  revision
input_on_design_net svd_slice   tie_inputs
cluster_removed     svd_slice   reach
CASES

# Metal ECO top against its pin list
if [ -n "$good_eco" ]; then
    good_case good_eco_ulithi_svd ulithi_svd "$good_eco" run_eco_check
    while read -r case item; do
        bad_case "$case" ulithi_svd "$good_eco" "$item" run_eco_check
    done <<'CASES'
used_input_tied             eco_pins
unused_input_wired  tie_inputs
unused_output_loaded        tie_inputs
revision_bit_low            revision
used_spare_resized          eco_pins
CASES
fi

if [ $misbehaved -eq 0 ] && [ -z "$good_eco" ]; then
    echo "test_spare_checks: passed, with no ECO top given, so without its cases"
elif [ $misbehaved -eq 0 ]; then
    echo "test_spare_checks: passed"
else
    echo "test_spare_checks: $misbehaved cases misbehaved"
fi
[ $misbehaved -eq 0 ]
