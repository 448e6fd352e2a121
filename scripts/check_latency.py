# ------------------------------------------------------------------------------
# check_latency.py
# Register stages on slice netlist paths
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# ------------------------------------------------------------------------------
# Bounds (cycles)
# ------------------------------------------------------------------------------

READ_TO_WRITE_MAX = 9
PASS_THROUGH_MAX = 3
STEP_MAX = 64


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<16} {detail}")
        if not passed:
            self.failures += 1


# ------------------------------------------------------------------------------
# Stage counts
# ------------------------------------------------------------------------------

def levels(registers, first):
    """Fewest registers from the start to each register, the first ones being 1."""
    level = {inst: 1 for inst in first}
    frontier = sorted(first)
    depth = 1
    while frontier:
        depth += 1
        following = []
        for inst in frontier:
            for kind, name in registers.successors(inst):
                if kind == "flop" and name not in level:
                    level[name] = depth
                    following.append(name)
        frontier = following
    return level


def fewest_stages(registers, start_nets, is_sink):
    """Fewest registers between the start nets and each sink reached."""
    first = set()
    found = {}
    for net in start_nets:
        for kind, name in registers.reach(net):
            if kind == "flop":
                first.add(name)
            elif is_sink(kind, name):
                found[name] = 0
    level = levels(registers, first)
    for inst, depth in level.items():
        for kind, name in registers.successors(inst):
            if kind != "flop" and is_sink(kind, name):
                found[name] = min(found.get(name, depth), depth)
    return found, level


def register_name(inst):
    return re.sub(r"\[\d+\]$", "", inst.split("$")[0])


def most_stages(registers, level, is_sink):
    """Longest register path to a sink, counted by register group.

    The bits of one register at one depth form a group. An edge back into a
    first-stage register (forwarding into the read stage) starts a later pass
    and is left out, and any loop that remains has no longest path.
    """
    # Only registers that lead on to a sink take part
    feeding = {inst for inst in level
               if any(kind != "flop" and is_sink(kind, name) for kind, name in registers.successors(inst))}
    pending = list(feeding)
    predecessors = {}
    for inst in level:
        for kind, name in registers.successors(inst):
            if kind == "flop" and name in level:
                predecessors.setdefault(name, []).append(inst)
    while pending:
        for earlier in predecessors.get(pending.pop(), []):
            if earlier not in feeding:
                feeding.add(earlier)
                pending.append(earlier)

    group_of = {inst: (register_name(inst), level[inst]) for inst in feeding}
    edges = {}
    ends = set()
    dropped = set()
    for inst in feeding:
        group = group_of[inst]
        edges.setdefault(group, set())
        for kind, name in registers.successors(inst):
            if kind == "flop" and name in group_of and group_of[name] != group:
                if group_of[name][1] == 1:
                    dropped.add((group[0], group_of[name][0]))
                else:
                    edges[group].add(group_of[name])
            elif kind != "flop" and is_sink(kind, name):
                ends.add(group)

    # Longest path by depth-first search, which also finds a remaining loop
    longest = {}
    state = {}
    for root in sorted(group for group in edges if group[1] == 1):
        stack = [(root, iter(sorted(edges[root])))]
        state[root] = "open"
        while stack:
            group, pending = stack[-1]
            following = next(pending, None)
            if following is not None:
                if state.get(following) == "open":
                    return None, f"{group[0]} and {following[0]}"
                if following not in state:
                    state[following] = "open"
                    stack.append((following, iter(sorted(edges[following]))))
                continue
            stack.pop()
            state[group] = "done"
            reached = [longest[item] for item in edges[group] if longest[item] > 0]
            best = max(reached, default=0)
            longest[group] = best + 1 if best or group in ends else 0
    most = max((longest[group] for group in edges if group[1] == 1), default=0)
    loops = sorted({f"{source} to {target}" for source, target in dropped})
    return most, loops


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_read_to_write(report, graph, registers):
    macros = sorted(inst for inst, kind in registers.kind.items() if kind == "macro")
    if not macros:
        report.result("read_to_write", False, "no macro in the netlist")
        return

    def is_write_data(kind, name):
        return kind == "macro" and "/wdata_in" in name

    # Every macro's read data must come back to a write port
    starts = []
    missing = []
    for macro in macros:
        nets = [net for pin, net in graph.outputs(macro) if pin.startswith("rdata_out") and not net.startswith("1'b")]
        if not nets:
            missing.append(f"{macro} has no connected rdata_out")
            continue
        found, _ = fewest_stages(registers, nets, is_write_data)
        if not found:
            missing.append(f"{macro} reaches no wdata_in")
        starts += nets
    found, level = fewest_stages(registers, starts, is_write_data)
    if missing or not found:
        report.result("read_to_write", False, "; ".join(missing[:4]) or "no path from rdata_out to wdata_in")
        return

    fewest = min(found.values())
    most, loops = most_stages(registers, level, is_write_data)
    print(f"  {len(macros)} macros, {len(found)} wdata_in bits reached, "
          f"{len(level)} registers behind rdata_out")
    if most is None:
        report.result("read_to_write", False, f"no longest path, a register loop passes through {loops}")
        return
    cycles = most + 1
    print(f"  edges back into the read stage, left out of the longest path: {len(loops)}"
          + (": " + "; ".join(loops[:4]) + (" ..." if len(loops) > 4 else "") if loops else ""))
    report.result("read_to_write", cycles <= READ_TO_WRITE_MAX,
                  f"{fewest} to {most} register stages from rdata_out to wdata_in, "
                  f"{fewest + 1} to {cycles} cycles from the read edge to the write edge "
                  f"(limit {READ_TO_WRITE_MAX})")


def check_pass_through(report, graph, registers, module):
    pairs = []
    for port in sorted(module.ports):
        if not port.startswith("chain_in_"):
            continue
        partner = port.replace("chain_in_", "chain_out_", 1)
        if partner not in module.ports:
            continue
        for source, target in zip(module.port_bits(port), module.port_bits(partner)):
            pairs.append((source, target))
    if not pairs:
        report.result("pass_through", False, "no chain_in and chain_out port pairs")
        return

    counts = {}
    unreached = []
    for source, target in pairs:
        found, _ = fewest_stages(registers, [graph.find(source)], lambda kind, name: kind == "port" and name == target)
        if target in found:
            counts[target] = found[target]
        else:
            unreached.append(f"{source} to {target}")

    print(f"  {len(pairs)} chain bits")
    if unreached:
        report.result("pass_through", False, f"{len(unreached)} bits do not pass: " + "; ".join(unreached[:4]))
        return
    report.result("pass_through", max(counts.values()) <= PASS_THROUGH_MAX,
                  f"{min(counts.values())} to {max(counts.values())} register stages from each chain_in bit "
                  f"to its chain_out bit (limit {PASS_THROUGH_MAX} cycles)")


def check_step(report, patterns):
    logs = [path for pattern in patterns for path in glob.glob(pattern)]
    figures = []
    for path in sorted(logs, key=os.path.getmtime, reverse=True):
        with open(path, errors="replace") as handle:
            values = [int(match.group(1)) for match in re.finditer(r"^FIGURE step_cycles (\d+)", handle.read(), re.M)]
        if values:
            figures.append((path, max(values)))
            break
    if not figures:
        print(f"  step: no bench log with FIGURE step_cycles among {', '.join(patterns) or 'no pattern'}, "
              "sign-off's goal judges it")
        return
    path, value = figures[0]
    report.result("step_cycles", value <= STEP_MAX,
                  f"longest chase step {value} cycles in {path} (limit {STEP_MAX}, sign-off's goal)")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register stages of the slice's latency bounds.")
    parser.add_argument("netlist", help="slice netlist, synthesized or placed")
    parser.add_argument("--top", default="svd_slice")
    parser.add_argument("--bench-log", action="append", default=[], help="bench log pattern for the step figure")
    arguments = parser.parse_args()

    try:
        modules = netlist.read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.Unreadable(f"{arguments.netlist} has no module {arguments.top}")
        module = modules[arguments.top]
        directions = netlist.read_lef_directions(netlist.CELL_LEFS)
        graph = netlist.Graph(module, directions)
        registers = netlist.Registers(graph)
    except netlist.Unreadable as error:
        print(f"ERROR {error}")
        return 2

    print(f"check_latency: {arguments.top} from {arguments.netlist}, {len(module.instances)} instances, "
          f"{len(registers.flops())} flops")
    report = Report()
    try:
        check_read_to_write(report, graph, registers)
        check_pass_through(report, graph, registers, module)
        check_step(report, arguments.bench_log)
    except netlist.Unreadable as error:
        print(f"ERROR {error}")
        return 2
    print(f"check_latency: {'passed' if report.failures == 0 else f'failed {report.failures} checks'}")
    return 1 if report.failures else 0


sys.exit(main())
