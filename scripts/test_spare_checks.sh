#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# test_spare_checks.sh
# Bad layouts that the spare check must reject
# ------------------------------------------------------------------------------

# Run as scripts/test_spare_checks.sh GOOD_SLICE_DEF GOOD_TOP_DEF WORKDIR, with
# the slice abstract for the top in SLICE_LEF
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GOOD_SLICE_DEF GOOD_TOP_DEF WORKDIR" >&2
    exit 2
fi
good_slice=$1
good_top=$2
work=$3
slice_lef=${SLICE_LEF:-build/svd_slice_spare/views/svd_slice.lef}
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

failed_items() {
    awk '/^FAIL / {print $2}' "$1" | sort -u | paste -sd, -
}

# Good layouts pass
for level in svd_slice ulithi_svd; do
    if [ "$level" = svd_slice ]; then def=$good_slice; else def=$good_top; fi
    log=$work/good_$level.log
    run_check "$level" "$def" "$log"
    status=$?
    failed=$(failed_items "$log")
    if [ $status -eq 0 ] && [ -z "$failed" ]; then
        printf 'PASS %-22s check_spares passed %s\n' "good_$level" "$def"
    else
        printf 'FAIL %-22s check_spares exited %s, failed %s (%s)\n' "good_$level" "$status" "${failed:-nothing}" "$log"
        misbehaved=$((misbehaved + 1))
    fi
done

# Each bad layout fails at its item: case, level, item
while read -r case level item; do
    if [ "$level" = svd_slice ]; then good=$good_slice; else good=$good_top; fi
    bad=$work/$case.def
    log=$work/$case.log
    rm -f "$bad"
    openroad -python -exit "$work/spoil.py" "$case" "$level" "$good" "$bad" "$slice_lef" > "$log" 2>&1
    status=$?
    change=$(sed -n "s/^SPOILT $case: //p" "$log")
    if [ $status -ne 0 ] || [ -z "$change" ] || [ ! -s "$bad" ]; then
        printf 'FAIL %-22s the bad layout could not be written (%s)\n' "$case" "$log"
        misbehaved=$((misbehaved + 1))
        continue
    fi
    run_check "$level" "$bad" "$work/$case.check.log"
    status=$?
    failed=$(failed_items "$work/$case.check.log")
    if [ $status -eq 1 ] && grep -q "^FAIL $item " "$work/$case.check.log"; then
        printf 'PASS %-22s %s: failed %s\n' "$case" "$change" "$failed"
    else
        printf 'FAIL %-22s %s: check_spares exited %s, failed %s, not %s (%s)\n' "$case" "$change" "$status" \
            "${failed:-nothing}" "$item" "$work/$case.check.log"
        misbehaved=$((misbehaved + 1))
    fi
done <<'CASES'
flop_in_channel     ulithi_svd  flop_channels
xor2_removed        svd_slice   clusters
cell_strayed        svd_slice   clusters
tie_high_apart      ulithi_svd  revision
input_on_design_net svd_slice   tie_inputs
cluster_removed     svd_slice   reach
CASES

if [ $misbehaved -eq 0 ]; then
    echo "test_spare_checks: passed"
else
    echo "test_spare_checks: $misbehaved cases misbehaved"
fi
[ $misbehaved -eq 0 ]
