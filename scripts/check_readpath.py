# ------------------------------------------------------------------------------
# check_readpath.py
# Gates between each macro's read data and a register
# ------------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

GATES_MAX = 3


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<16} {detail}")
        if not passed:
            self.failures += 1


def synthesized_names(path, top):
    modules = netlist.read_verilog(path)
    if top not in modules:
        raise netlist.Unreadable(f"{path} has no module {top}")
    return {inst.name for inst in modules[top].instances}


def cells_key(counts):
    gates, added = counts
    return (gates + added, gates)


class Depth:
    """Deepest path from a net to the first endpoint, in gates and in inserted cells.

    Gates are the cells of the synthesized netlist. Buffers and inverters that
    the layout added are counted apart, and the path keeps whichever has more
    cells in all, then more gates.
    """

    def __init__(self, graph, registers, synthesized):
        self.graph = graph
        self.registers = registers
        self.synthesized = synthesized
        self.memo = {}
        self.unknown_added = set()

    def weight(self, inst):
        cell = self.graph.cells[inst]
        if inst in self.synthesized:
            return (1, 0)
        if netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell):
            return (0, 1)
        # A cell that the layout added and that is no buffer still counts as a gate
        self.unknown_added.add(f"{inst} ({cell})")
        return (1, 0)

    def of(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            followers = []
            for inst, pin in self.graph.loads.get(net, []):
                if inst != "" and self.registers.kind[inst] == "logic":
                    followers += [(inst, output) for _, output in self.graph.outputs(inst)]
            missing = [output for _, output in followers if output not in self.memo and not output.startswith("1'b")]
            if missing:
                stack += missing
                if len(stack) > 100000:
                    raise netlist.Unreadable(f"combinational loop near net {net}")
                continue
            stack.pop()
            best = ((0, 0), [])
            for inst, output in followers:
                if output.startswith("1'b"):
                    continue
                (gates, added), path = self.memo[output]
                weight = self.weight(inst)
                candidate = ((gates + weight[0], added + weight[1]), [self.graph.cells[inst]] + path)
                if cells_key(candidate[0]) > cells_key(best[0]):
                    best = candidate
            self.memo[net] = best
        return self.memo[start]


def main():
    parser = argparse.ArgumentParser(description="Gates on each macro's read path to the first register.")
    parser.add_argument("netlist", help="placed or final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, for its pins")
    arguments = parser.parse_args()

    try:
        modules = netlist.read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.Unreadable(f"{arguments.netlist} has no module {arguments.top}")
        module = modules[arguments.top]
        directions = netlist.read_lef_directions(netlist.CELL_LEFS)
        for path in arguments.block:
            for name, block in netlist.read_verilog(path).items():
                directions[name] = netlist.module_directions(block)
        synthesized = synthesized_names(arguments.synth, arguments.top)
        graph = netlist.Graph(module, directions)
        registers = netlist.Registers(graph)
        depth = Depth(graph, registers, synthesized)
    except netlist.Unreadable as error:
        print(f"ERROR {error}")
        return 2

    macros = sorted(inst for inst, kind in registers.kind.items() if kind == "macro")
    added = sum(1 for inst in graph.cells if inst not in synthesized)
    print(f"check_readpath: {arguments.top} from {arguments.netlist}, {len(macros)} macros, "
          f"{added} cells added after synthesis ({arguments.synth})")
    report = Report()
    if not macros:
        report.result("read_path", False, "no macro in the netlist")
    for macro in macros:
        worst = None
        most_added = 0
        bits = 0
        problems = []
        for pin, net in graph.outputs(macro):
            if not pin.startswith("rdata_out"):
                continue
            if net.startswith("1'b") or not graph.loads.get(net):
                continue
            bits += 1
            try:
                (gates, inserted), path = depth.of(net)
            except netlist.Unreadable as error:
                print(f"ERROR {error}")
                return 2
            unregistered = [name for kind, name in registers.reach(net) if kind in ("port", "block")]
            if unregistered:
                problems.append(f"{pin} reaches {unregistered[0]} without a register")
            most_added = max(most_added, inserted)
            if worst is None or cells_key((gates, inserted)) > cells_key(worst[0]):
                worst = ((gates, inserted), pin, path)
        if bits == 0:
            report.result("read_path", False, f"{macro}: no rdata_out bit is read")
            continue
        (gates, inserted), pin, path = worst
        cells = " ".join(cell.split("_ASAP7")[0] for cell in path)
        detail = (f"{macro}: {gates + inserted} cells at most on {bits} read bits (limit {GATES_MAX}), "
                  f"worst {pin} with {gates} gates and {inserted} buffers or inverters added by the "
                  f"layout: {cells or 'direct'}; {most_added} added at most on any bit")
        if problems:
            detail += "; " + "; ".join(problems[:3])
        report.result("read_path", gates + inserted <= GATES_MAX and not problems, detail)
    if depth.unknown_added:
        print(f"  cells added after synthesis that are no buffer, counted as gates: "
              + ", ".join(sorted(depth.unknown_added)[:6]))
    print(f"check_readpath: {'passed' if report.failures == 0 else f'failed {report.failures} checks'}")
    return 1 if report.failures else 0


sys.exit(main())
