# ------------------------------------------------------------------------------
# netlist.py
# Gate-level netlist reader and register graph
# ------------------------------------------------------------------------------

import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef")]

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
BLOCKS = ("svd_slice",)

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X)


class Unreadable(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return bits_of(name, self.widths.get(name))


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise Unreadable(f"unexpected text {skipped.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    if text[position:].strip():
        raise Unreadable(f"unexpected text {text[position:].strip()[:40]!r}")
    return found


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xX" else "zzzz" if digit in "zZ?" else f"{int(digit, 16):04b}"
                       for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        kind, found = self.peek()
        if kind is None or (value is not None and found != value):
            raise Unreadable(f"{self.path}: expected {value or 'more'}, found {found!r}")
        self.index += 1
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "integer":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise Unreadable(f"{self.path}: unexpected {value!r} in module {module.name}")
        name = self.take()
        if self.peek()[1] == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.port_bits(name)


def read_verilog(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    parser = Parser(tokens(text), path)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        if parser.peek()[1] == "(":
            parser.take("(")
            while parser.peek()[1] != ")":
                kind, value = parser.peek()
                if kind == "name" and value not in ("input", "output", "inout", "wire"):
                    module.order.append(value)
                parser.take()
            parser.take(")")
        parser.take(";")
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                width = None
                while parser.peek()[1] in ("wire", "reg", "signed"):
                    parser.take()
                if parser.peek()[1] == "[":
                    width = parser.range()
                while True:
                    name = parser.take()
                    module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                        if name not in module.order:
                            module.order.append(name)
                    if parser.peek()[1] == ",":
                        parser.take(",")
                        continue
                    parser.take(";")
                    break
            elif keyword == "assign":
                target = parser.expression(module)
                parser.take("=")
                source = parser.expression(module)
                parser.take(";")
                if len(target) != len(source):
                    source = (["1'b0"] * len(target) + source)[-len(target):]
                module.assigns += list(zip(target, source))
            elif keyword in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise Unreadable(f"{path}: behavioural statement {keyword!r} in module {module.name}")
            else:
                cell = keyword
                if parser.peek()[1] == "#":
                    raise Unreadable(f"{path}: parameterized instance of {cell} in module {module.name}")
                name = parser.take()
                pins = {}
                parser.take("(")
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = [] if parser.peek()[1] == ")" else parser.expression(module)
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append(Instance(cell, name, pins))
        modules[module.name] = module
    if not modules:
        raise Unreadable(f"netlist {path} holds no module")
    return modules


# ------------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------------

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            directions[macro.group(1)] = pins
    if not directions:
        raise Unreadable("no cell found in the LEF files")
    return directions


def module_directions(module):
    pins = {}
    for name, direction in module.ports.items():
        for bit in module.port_bits(name):
            pins[bit] = direction
    return pins


def pin_direction(directions, cell, pin, index, width):
    """Direction of one bit of an instance pin, by the bit's name or the bus's."""
    table = directions.get(cell)
    if table is None:
        raise Unreadable(f"no pin directions for cell {cell}")
    if width > 1:
        for name in (f"{pin}[{width - 1 - index}]", pin):
            if name in table:
                return table[name]
    elif pin in table:
        return table[pin]
    raise Unreadable(f"cell {cell} has no pin {pin}")


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Graph:
    """Bit-level drivers, loads and instance pins of one module, assigns merged."""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.cells = {}
        for inst in module.instances:
            self.cells[inst.name] = inst.cell
            connections = []
            for pin, bits in inst.pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    direction = pin_direction(directions, inst.cell, pin, index, len(bits))
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    connections.append((name, net, direction))
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((inst.name, name))
                    else:
                        self.loads.setdefault(net, []).append((inst.name, name))
            self.pins[inst.name] = connections
        for name, direction in module.ports.items():
            for bit in module.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("", bit))
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def find(self, bit):
        path = []
        while bit in self.alias:
            path.append(bit)
            bit = self.alias[bit]
        for item in path:
            self.alias[item] = bit
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant stays the representative
        if first.startswith("1'b"):
            self.alias[second] = first
        else:
            self.alias[first] = second

    def outputs(self, inst):
        return [(pin, net) for pin, net, direction in self.pins[inst] if direction == "output"]


def cell_kind(cell):
    if cell in MACROS:
        return "macro"
    if FLOP.match(cell):
        return "flop"
    if CLOCK_GATE.match(cell):
        return "clock_gate"
    if LATCH.match(cell):
        return "latch"
    if PHYSICAL.match(cell):
        return "physical"
    if cell.startswith("TIE"):
        return "tie"
    if "_ASAP7_" in cell:
        return "logic"
    return "block"


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return match.group(1) if match else None


# ------------------------------------------------------------------------------
# Register graph
# ------------------------------------------------------------------------------

class Registers:
    """Endpoints that each net reaches through combinational cells.

    An endpoint is a flop's D pin, any macro or block input pin, or an output
    port. Scan inputs (SI, SE) and clock gate enables end a path without an
    endpoint, so the graph holds the functional paths only.
    """

    def __init__(self, graph):
        self.graph = graph
        self.kind = {inst: cell_kind(cell) for inst, cell in graph.cells.items()}
        unknown = sorted({graph.cells[inst] for inst, kind in self.kind.items() if kind == "block"}
                         - set(BLOCKS))
        if unknown:
            raise Unreadable(f"cells of no known kind: {', '.join(unknown[:6])}")
        self.memo = {}
        self.successors_memo = {}

    def loads_of(self, net):
        ends = []
        follow = []
        for inst, pin in self.graph.loads.get(net, []):
            if inst == "":
                ends.append(("port", pin))
                continue
            kind = self.kind[inst]
            if kind == "logic":
                follow += [output for _, output in self.graph.outputs(inst)]
            elif kind == "flop":
                if pin == "D":
                    ends.append(("flop", inst))
            elif kind in ("macro", "block"):
                ends.append((kind, f"{inst}/{pin}"))
        return ends, follow

    def reach(self, start):
        if start in self.memo:
            return self.memo[start]
        state = {}
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if state.get(net) is None:
                state[net] = "open"
                _, follow = self.loads_of(net)
                for output in follow:
                    if output.startswith("1'b") or output in self.memo:
                        continue
                    if state.get(output) == "open":
                        raise Unreadable(f"combinational loop through net {output}")
                    stack.append(output)
                continue
            stack.pop()
            ends, follow = self.loads_of(net)
            found = set(ends)
            for output in follow:
                if not output.startswith("1'b"):
                    found |= self.memo[output]
            self.memo[net] = frozenset(found)
        return self.memo[start]

    def successors(self, inst):
        if inst not in self.successors_memo:
            found = set()
            for _, net in self.graph.outputs(inst):
                if not net.startswith("1'b"):
                    found |= self.reach(net)
            self.successors_memo[inst] = frozenset(found)
        return self.successors_memo[inst]

    def flops(self):
        return sorted(inst for inst, kind in self.kind.items() if kind == "flop")

