#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cones.py
# Fan-in cones of changed registers for a functional ECO
# ------------------------------------------------------------------------------

"""Lists what a functional ECO must build into the routed database.

The new netlist is the synthesized patched RTL and the old one the synthesized
RTL of the routed design. Registers, macros, blocks and hand-placed cells are
matched by name (a register's name without the suffix that synthesis adds).
Every register that only the new netlist has, every register named in the
changed list and every new output port gets its whole fan-in cone from the new
netlist, up to matched cells, new registers and input ports. The edit file
holds one record a line, with tab-separated fields:

    group  ID  REGISTER...           old registers on one clock net
    flop   NAME  CELL  GROUP         a new register and the group of its clock
    cell   NAME  CELL                a new gate of a cone
    pin    NAME  PIN  NET            a pin of a new register or gate
    drive  REGISTER  PIN  NET        an old register's pin moved to a cone
    port   NAME  NET                 a new output port and its driver

NET is new:N for a net of the cones, old:KEY/PIN for the net on a matched
cell's pin, or input:PORT for an input port.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SUFFIX = re.compile(r"\$_\w+_$")
SEQUENTIAL = ("flop", "macro", "block", "clock_gate", "latch")


def matches(pattern, name):
    """Name match in which * is the only wildcard, so brackets are literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def key_of(name):
    return SUFFIX.sub("", name.lstrip("\\"))


def read(path, lefs):
    modules = netlist.read_verilog(path)
    tops = [module for module in modules.values() if module.name == "ulithi_svd"]
    if len(tops) != 1:
        raise netlist.Unreadable(f"{path}: no module ulithi_svd")
    module = tops[0]
    return module, netlist.Graph(module, netlist.read_lef_directions(lefs))


def matched_names(graph):
    """Cells that keep their names through synthesis, by key."""
    names = {}
    for inst, cell in graph.cells.items():
        if netlist.cell_kind(cell) in SEQUENTIAL or not inst.lstrip("\\").startswith("_"):
            names[key_of(inst)] = inst
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("old", help="synthesized netlist of the routed design's RTL")
    parser.add_argument("changed", help="file of register names whose logic changed, * allowed")
    parser.add_argument("edits", help="edit file to write")
    parser.add_argument("--slice-lef", default="build/svd_slice/views/svd_slice.lef")
    arguments = parser.parse_args()

    lefs = netlist.CELL_LEFS + [arguments.slice_lef]
    try:
        new_module, new = read(arguments.new, lefs)
        old_module, old = read(arguments.old, lefs)
        with open(arguments.changed) as handle:
            patterns = [line.split("#")[0].strip() for line in handle]
    except (OSError, netlist.Unreadable) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 2
    patterns = [pattern for pattern in patterns if pattern]

    old_names = matched_names(old)
    new_names = matched_names(new)
    kinds = {inst: netlist.cell_kind(cell) for inst, cell in new.cells.items()}

    # Registers of the new netlist that the routed design lacks, and those
    # whose logic the changed list names
    new_flops = sorted(inst for key, inst in new_names.items()
                       if key not in old_names and kinds[inst] == "flop")
    others = sorted(key for key, inst in new_names.items()
                    if key not in old_names and kinds[inst] != "flop")
    if others:
        print(f"eco_cones: new cells that are not registers: {', '.join(others[:6])}", file=sys.stderr)
        return 1
    changed = []
    for pattern in patterns:
        hits = sorted(key for key, inst in new_names.items()
                      if key in old_names and kinds[inst] == "flop" and matches(pattern, key))
        if not hits:
            print(f"eco_cones: {pattern} matches no register of both netlists", file=sys.stderr)
            return 1
        changed += hits
    new_ports = [bit for name, direction in new_module.ports.items()
                 for bit in new_module.port_bits(name) if name not in old_module.ports]
    for bit in new_ports:
        if new_module.ports[bit.split("[")[0]] != "output":
            print(f"eco_cones: new port {bit} is not an output", file=sys.stderr)
            return 1

    # Cone nets are numbered as they are met
    net_ids = {}
    cells = []
    seen_cells = set()
    records = []

    def net_ref(net):
        drivers = new.drivers.get(net, [])
        if net.startswith("1'b"):
            raise netlist.Unreadable(f"constant {net} in a cone")
        if len(drivers) != 1:
            raise netlist.Unreadable(f"net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        if inst == "":
            return f"input:{pin}"
        key = key_of(inst)
        if key in old_names and (kinds[inst] in SEQUENTIAL or not inst.lstrip("\\").startswith("_")):
            return f"old:{key}/{pin}"
        if net not in net_ids:
            net_ids[net] = len(net_ids)
        if inst not in seen_cells and inst not in new_flops:
            seen_cells.add(inst)
            cells.append(inst)
            for input_pin, input_net, direction in new.pins[inst]:
                if direction != "output":
                    records.append(("pin", cell_names[inst], input_pin, net_ref(input_net)))
            for output_pin, output_net in new.outputs(inst):
                if output_net not in net_ids:
                    net_ids[output_net] = len(net_ids)
                records.append(("pin", cell_names[inst], output_pin, f"new:{net_ids[output_net]}"))
        return f"new:{net_ids[net]}"

    class Names(dict):
        count = 0

        def __missing__(self, inst):
            Names.count += 1
            self[inst] = f"eco_irq_{Names.count}"
            return self[inst]

    cell_names = Names()

    try:
        for inst in new_flops:
            cell_names[inst] = inst.lstrip("\\")
            for pin, net, direction in new.pins[inst]:
                if pin == "CLK":
                    continue
                if direction == "output":
                    if net not in net_ids:
                        net_ids[net] = len(net_ids)
                    records.append(("pin", cell_names[inst], pin, f"new:{net_ids[net]}"))
                else:
                    records.append(("pin", cell_names[inst], pin, net_ref(net)))
        for key in changed:
            inst = new_names[key]
            for pin, net, direction in new.pins[inst]:
                if direction != "output" and pin != "CLK":
                    records.append(("drive", old_names[key].lstrip("\\"), pin, net_ref(net)))
        for bit in new_ports:
            records.append(("port", bit, net_ref(new.find(bit))))
    except netlist.Unreadable as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # Clock groups: the old registers that share each new register's clock net
    groups = {}
    flop_lines = []
    for inst in new_flops:
        clock = [net for pin, net, _ in new.pins[inst] if pin == "CLK"]
        if len(clock) != 1:
            print(f"eco_cones: {inst} has no clock pin", file=sys.stderr)
            return 1
        if clock[0] not in groups:
            members = sorted(old_names[key_of(load)].lstrip("\\") for load, pin in new.loads.get(clock[0], [])
                             if pin == "CLK" and kinds[load] == "flop" and key_of(load) in old_names)
            if not members:
                print(f"eco_cones: no old register shares the clock of {inst}", file=sys.stderr)
                return 1
            groups[clock[0]] = (len(groups), members)
        flop_lines.append(("flop", cell_names[inst], new.cells[inst], str(groups[clock[0]][0])))

    with open(arguments.edits, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the synthesized netlists\n")
        for group, members in groups.values():
            handle.write("\t".join(["group", str(group)] + members) + "\n")
        for record in flop_lines:
            handle.write("\t".join(record) + "\n")
        for inst in cells:
            handle.write("\t".join(["cell", cell_names[inst], new.cells[inst]]) + "\n")
        for record in records:
            handle.write("\t".join(record) + "\n")

    print(f"eco_cones: {len(new_flops)} new registers, {len(changed)} changed, {len(new_ports)} new ports, "
          f"{len(cells)} gates, {len(net_ids)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
