#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# test_eco_def.sh
# Bad stage layouts that the ECO comparison must reject
# ------------------------------------------------------------------------------

# Run as flow/ulithi_svd_metal/test_eco_def.sh BEFORE_DEF NETS STAGE_DEF
# LAYERS WORKDIR, with a stage that passes. Each bad copy of the stage's DEF
# must fail the comparison: a net that no row names moved by one unit, and
# a listed net with a wire on M5.
set -uo pipefail

if [ $# -ne 5 ]; then
    echo "usage: $0 BEFORE_DEF NETS STAGE_DEF LAYERS WORKDIR" >&2
    exit 2
fi
before=$1
nets=$2
stage=$3
layers=$4
work=$5
compare=$(dirname "$0")/eco_def.py
mkdir -p "$work" || exit 2

python3 - "$nets" "$stage" "$work" <<'PYTHON' || exit 2
import sys

nets, stage, work = sys.argv[1:]
listed = {line.strip() for line in open(nets) if line.strip() and not line.startswith("#")}
lines = open(stage).readlines()
moved = list(lines)
on_m5 = list(lines)
inside = False
held = None
wired = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    elif inside and line.strip().startswith("- "):
        name = line.split()[1]
        current = name
    elif inside and "+ ROUTED M" in line and "( " in line:
        if held is None and current not in listed:
            head, tail = line.split("( ", 1)
            x, rest = tail.split(" ", 1)
            moved[number] = f"{head}( {int(x) + 1} {rest}"
            held = current
        if wired is None and current in listed:
            on_m5[number] = line.replace("+ ROUTED M2 ", "+ ROUTED M5 ").replace("+ ROUTED M3 ", "+ ROUTED M5 ") \
                                .replace("+ ROUTED M4 ", "+ ROUTED M5 ")
            wired = current if on_m5[number] != line else None
if held is None or wired is None:
    sys.exit("no net to spoil")
open(f"{work}/held_net_moved.def", "w").writelines(moved)
open(f"{work}/listed_net_on_m5.def", "w").writelines(on_m5)
print(f"spoiled: {held} moved, {wired} on M5")
PYTHON

status=0
if python3 "$compare" verify "$before" "$nets" "$stage" --layers "$layers" > "$work/good.log" 2>&1; then
    echo "PASS  good stage passes"
else
    echo "FAIL  good stage fails ($work/good.log)"
    status=1
fi
for case in held_net_moved listed_net_on_m5; do
    if python3 "$compare" verify "$before" "$nets" "$work/$case.def" --layers "$layers" > "$work/$case.log" 2>&1; then
        echo "FAIL  $case passed"
        status=1
    else
        echo "PASS  $case rejected: $(grep -m1 'eco_def: net' "$work/$case.log")"
    fi
done
exit $status
