# ------------------------------------------------------------------------------
# power_parts.py
# Signed-off workload power taken apart by part
# ------------------------------------------------------------------------------

import argparse
import collections
import gzip
import json
import os
import re
import shlex
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# The parts of a level must add up to its power_mw within rounding
SUM_TOLERANCE_MW = 0.001

# Power of one new ICGx8DC_ASAP7_75t_L in the estimate for ungated register
# file clocks. It was found with the cell alone in OpenROAD's power engine
# at TT, clocked at 850 MHz, with its enable at the slices' mean 6.2% duty
# and 30 fF on its output. Clock slews of 10, 20, 40 and 80 ps gave 1.57 to
# 2.13 uW, and the highest is taken.
GATE_UW = 2.13
GATE_CELL = "ICGx8DC_ASAP7_75t_L"

# An ungated register whose outputs change in fewer cycles than this mostly holds
HOLDING_TOGGLES_PER_CYCLE = 0.1

# Register file clock pins and the enable of each port
CLOCK_ENABLES = {"rclk": "ren_in", "wclk": "wen_in"}

# Ports of a hardened block compared between its own and the top's workload
BLOCK_PORTS = ["chain_in_valid", "chain_out_valid", "chain_in_op[0]", "chain_in_op[1]", "chain_in_op[2]"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOUR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

Unreadable = netlist.Unreadable


def mw(watts):
    return 1000.0 * watts


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "."


# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------

def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise Unreadable(f"configuration {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"configuration {path}: {error}")


def merge(base, extra, path):
    for key, value in extra.items():
        if key not in base:
            base[key] = value
        elif isinstance(base[key], dict) and isinstance(value, dict):
            merge(base[key], value, path)
        elif isinstance(base[key], list) and isinstance(value, list):
            base[key] = base[key] + value
        else:
            raise Unreadable(f"{path}: {key} is set both here and in an included file")


class Config:
    """The keys of a sign-off configuration that power depends on."""

    def __init__(self, path):
        self.path = path
        data = read_toml(path)
        includes = data.pop("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            merge(data, read_toml(include), path)
        self.vars = data.get("vars", {})
        try:
            self.design = self.expand(data["design"])
            self.gds = self.expand(data["files"]["gds"])
        except KeyError as error:
            raise Unreadable(f"{path}: no {error.args[0]}")
        self.macro_mw = data.get("power", {}).get("macro_mw", {})
        self.macros = {macro["name"]: macro for macro in data.get("macro", [])}

    def expand(self, text):
        def value(match):
            name = match.group(1) or match.group(2)
            if name in self.vars:
                return self.vars[name]
            if name in ("PDK_ROOT", "FLOW_HOME") and name in os.environ:
                return os.environ[name]
            raise Unreadable(f"{self.path}: ${name} is neither in [vars] nor in the environment")
        return re.sub(r"\$(?:\{(\w+)\}|(\w+))", value, text)

    def is_block(self, cell):
        return cell in self.macros and "lib" in self.macros[cell]

    def block_run(self, cell):
        report = self.macros[cell].get("report")
        if report is None:
            return os.path.join("build", "signoff", cell)
        return os.path.dirname(self.expand(report))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror or error}")


def liberty_tree(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    items = LIBERTY_TOKEN.findall(text)
    position = 0

    def body():
        nonlocal position
        statements = []
        while position < len(items) and items[position] != "}":
            name = items[position]
            position += 1
            if position >= len(items):
                raise Unreadable(f"{path}: ends inside {name}")
            if items[position] == ":":
                value = items[position + 1].strip('"')
                position += 2
                if position < len(items) and items[position] == ";":
                    position += 1
                statements.append(("attribute", name, value))
                continue
            if items[position] != "(":
                raise Unreadable(f"{path}: unexpected {items[position]!r} after {name}")
            position += 1
            arguments = []
            while items[position] != ")":
                if items[position] != ",":
                    arguments.append(items[position].strip('"'))
                position += 1
            position += 1
            if position < len(items) and items[position] == "{":
                position += 1
                inner = body()
                if position >= len(items) or items[position] != "}":
                    raise Unreadable(f"{path}: group {name} is not closed")
                position += 1
                statements.append(("group", name, arguments, inner))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                statements.append(("complex", name, arguments))
        return statements

    tree = body()
    if position != len(items):
        raise Unreadable(f"{path}: unbalanced braces")
    return tree


def groups(statements, name):
    return [item for item in statements if item[0] == "group" and item[1] == name]


def attribute(statements, name, default=None):
    for item in statements:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return default


def complex_values(statements, name):
    for item in statements:
        if item[0] == "complex" and item[1] == name:
            return [float(value) for argument in item[2] for value in argument.split(",") if value.strip()]
    return None


def energy_table(group, path, where):
    # A table that varies with slew would need each pin's slew, which the
    # sign-off outputs do not hold, so only a flat table is taken
    values = complex_values(group[3], "values")
    if not values:
        raise Unreadable(f"{path}: {where} has no values")
    if max(values) - min(values) > 1e-12:
        raise Unreadable(f"{path}: {where} depends on slew ({values}), which this reading cannot follow")
    return values[0]


class MacroView:
    """Pin energies of a register file view."""

    def __init__(self, path):
        self.path = path
        tree = liberty_tree(open_text(path), path)
        libraries = groups(tree, "library")
        if len(libraries) != 1:
            raise Unreadable(f"{path}: expected one library group")
        library = libraries[0][3]
        load_unit = [item for item in library if item[0] == "complex" and item[1] == "capacitive_load_unit"]
        if attribute(library, "voltage_unit") != "1V" or not load_unit or load_unit[0][2] != ["1", "pf"]:
            raise Unreadable(f"{path}: units are not 1V and 1pf")
        # Energy in pF times V squared, so pJ
        self.energy_unit_j = 1e-12
        bus_widths = {group[2][0]: int(attribute(group[3], "bit_width")) for group in groups(library, "type")}
        cells = groups(library, "cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: expected one cell")
        self.cell = cells[0][2][0]
        self.pins = {}
        for group in groups(cells[0][3], "pin") + groups(cells[0][3], "bus"):
            name = group[2][0]
            width = bus_widths.get(attribute(group[3], "bus_type")) if group[1] == "bus" else None
            tables = []
            for power in groups(group[3], "internal_power"):
                rise = groups(power[3], "rise_power")
                fall = groups(power[3], "fall_power")
                if len(rise) != 1 or len(fall) != 1:
                    raise Unreadable(f"{path}: {name} internal_power lacks rise or fall")
                tables.append((attribute(power[3], "when"),
                               energy_table(rise[0], path, f"{name} rise_power"),
                               energy_table(fall[0], path, f"{name} fall_power")))
            self.pins[name] = {
                "direction": attribute(group[3], "direction"),
                "clock": attribute(group[3], "clock") == "true",
                "width": width,
                "tables": tables,
            }

    def pin_bits(self, name):
        width = self.pins[name]["width"]
        return [name] if width is None else [f"{name}[{index}]" for index in range(width)]


def flat_energy(view, pin):
    tables = view.pins[pin]["tables"]
    if len(tables) != 1 or tables[0][0] is not None:
        raise Unreadable(f"{view.path}: {pin} has other than one unconditional energy table")
    return tables[0][1], tables[0][2]


def condition_probability(when, instance, activity, path):
    if when is None:
        return 1.0
    match = re.fullmatch(r"\(\s*(!)?\s*\(?\s*(\w+)\s*\)?\s*\)", when)
    if not match:
        raise Unreadable(f"{path}: condition {when!r} is not a single pin")
    duty = activity.duty(f"{instance}.{match.group(2)}")
    return 1.0 - duty if match.group(1) else duty


def macro_pin_power(view, instance, activity):
    """Internal power of each input pin, from its energy and its activity."""
    result = {}
    for name, pin in view.pins.items():
        if not pin["tables"] or pin["direction"] != "input":
            continue
        watts = 0.0
        for bit in view.pin_bits(name):
            density = activity.density(f"{instance}.{bit}")
            for when, rise, fall in pin["tables"]:
                weight = condition_probability(when, instance, activity, view.path)
                watts += weight * (rise + fall) / 2.0 * view.energy_unit_j * density
        result[name] = watts
    return result


class CellLibrary:
    """Pin directions, clock pins and kind of each cell that power read."""

    CELL = re.compile(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    PIN = re.compile(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
    CLOCK = re.compile(r"\bclock\s*:\s*\"?true")
    kit_cache = {}

    def __init__(self):
        self.cells = {}

    def read_kit(self, path):
        if path not in self.kit_cache:
            self.kit_cache[path] = self.parse_kit(path)
        self.cells.update(self.kit_cache[path])

    def parse_kit(self, path):
        text = open_text(path)
        starts = list(self.CELL.finditer(text))
        if not starts:
            raise Unreadable(f"{path}: no cell")
        cells = {}
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            region = text[match.end():end]
            pins = {}
            headers = list(self.PIN.finditer(region))
            for number, header in enumerate(headers):
                stop = headers[number + 1].start() if number + 1 < len(headers) else len(region)
                part = region[header.end():stop]
                direction = self.DIRECTION.search(part)
                if not direction:
                    raise Unreadable(f"{path}: {match.group(1)}.{header.group(1)} has no direction")
                pins[header.group(1)] = {"direction": direction.group(1), "clock": bool(self.CLOCK.search(part))}
            if "clock_gating_integrated_cell" in region:
                kind = "clock_gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", region):
                kind = "register"
            elif PHYSICAL.match(match.group(1)):
                kind = "physical"
            else:
                kind = "logic"
            cells[match.group(1)] = {"kind": kind, "pins": pins}
        return cells

    def add_view(self, view):
        pins = {}
        for name, pin in view.pins.items():
            for bit in view.pin_bits(name):
                pins[bit] = {"direction": pin["direction"], "clock": pin["clock"]}
        self.cells[view.cell] = {"kind": "macro", "pins": pins}

    def add_block(self, path, name):
        text = open_text(path)
        pins = {}
        for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', text):
            direction = self.DIRECTION.search(match.group(3))
            if direction:
                pins[match.group(2)] = {"direction": direction.group(1), "clock": False}
        if not pins:
            raise Unreadable(f"{path}: no pins of {name}")
        self.cells[name] = {"kind": "block", "pins": pins}

    def directions(self):
        return {cell: {pin: info["direction"] for pin, info in entry["pins"].items()}
                for cell, entry in self.cells.items()}

    def kind(self, cell):
        if cell not in self.cells:
            raise Unreadable(f"cell {cell} is in no library that the power run read")
        return self.cells[cell]["kind"]

    def pin(self, cell, pin):
        pins = self.cells[cell]["pins"]
        if pin in pins:
            return pins[pin]
        base = pin.split("[")[0]
        if base in pins:
            return pins[base]
        raise Unreadable(f"cell {cell} has no pin {pin}")


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").replace("/", ".")


class Activity:
    LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

    def __init__(self, path):
        self.path = path
        self.pins = {}
        for number, line in enumerate(open_text(path).splitlines(), 1):
            match = self.LINE.match(line)
            if match:
                try:
                    self.pins[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: activity is not two numbers")
        if not self.pins:
            raise Unreadable(f"{path}: no activity")

    def get(self, pin):
        if pin not in self.pins:
            raise Unreadable(f"{self.path}: no activity for {pin}")
        return self.pins[pin]

    def density(self, pin):
        return self.get(pin)[0]

    def duty(self, pin):
        return self.get(pin)[1]


def read_instances(path):
    lines = open_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: the header is not {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields")
        try:
            internal, switching, leakage = (float(value) for value in fields[2:5])
        except ValueError:
            raise Unreadable(f"{path}:{number}: power is not a number")
        rows[plain(fields[0])] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Unreadable(f"{path}: no instance")
    return rows


def power_libraries(path):
    text = open_text(path)
    libraries = re.search(r"set ::so::libs \[list (.*)\]", text)
    here = re.search(r'set ::so::here "([^"]+)"', text)
    if not libraries or not here:
        raise Unreadable(f"{path}: no library list or no run folder")
    return here.group(1), re.findall(r'"([^"]+)"', libraries.group(1))


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def trace_clocks(graph, library, roots):
    """Follow each clock from its port to the clock pins that it reaches.

    Returns the role of every clock tree cell and, for every clock pin
    reached, the last clock gate on its way (None when ungated) and the root.
    """
    tree = {}
    clock_pins = {}
    queue = collections.deque((graph.find(root), None, root) for root in roots)
    seen = set()
    while queue:
        net, gate, root = queue.popleft()
        if (net, gate) in seen:
            continue
        seen.add((net, gate))
        for name, pin in graph.loads.get(net, []):
            if name == "":
                continue
            cell = graph.cells[name]
            kind = library.kind(cell)
            clock = library.pin(cell, pin)["clock"]
            if kind in ("register", "macro", "block") or (kind == "clock_gate" and not clock):
                if kind == "block" or clock:
                    clock_pins.setdefault((name, pin), (gate, root))
                continue
            role = "clock_gate" if kind == "clock_gate" else "clock_buffer" if BUFFER.match(cell) else "clock_logic"
            tree.setdefault(name, role)
            for _, out_net in graph.outputs(name):
                queue.append((out_net, name if kind == "clock_gate" else gate, root))
    return tree, clock_pins


# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

class Level:
    def __init__(self, name, folder, config_path):
        self.name = name
        self.folder = folder
        self.config = Config(config_path)
        self.config_path = config_path

        self.report = read_json(os.path.join(folder, "report.json"))
        try:
            self.top = self.report["top"]
            self.verdict = self.report["verdict"]
            self.figures = self.report["figures"]
            self.power_w = self.figures["power_mw"] / 1000.0
            self.power_check = self.report["checks"]["power"]
            inputs = self.report["inputs"]
        except KeyError as error:
            raise Unreadable(f"{folder}/report.json: no {error.args[0]}")
        if self.config.gds not in inputs:
            raise Unreadable(f"{folder}/report.json names no {self.config.gds} among its inputs")
        self.gds_hash = inputs[self.config.gds]
        self.inputs = inputs

        design = read_json(self.config.design)
        self.clock_ports = [clock["port"] for clock in design.get("clocks", [])]
        if not self.clock_ports:
            raise Unreadable(f"{self.config.design}: no clocks")
        period = self.figures.get(f"period_{self.clock_ports[0]}_ns")
        if not period:
            raise Unreadable(f"{folder}/report.json: no period_{self.clock_ports[0]}_ns")
        self.rate_hz = 1e9 / period

        power_dir = os.path.join(folder, "power")
        here, libraries = power_libraries(os.path.join(power_dir, "power.tcl"))
        self.library = CellLibrary()
        self.views = {}
        for path in libraries:
            if os.path.dirname(path) != here:
                self.library.read_kit(path)
                continue

            # Views that the run wrote beside itself are read from this folder
            path = os.path.join(power_dir, os.path.basename(path))
            cell = re.search(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', open_text(path))
            cell = cell.group(1) if cell else None
            if cell not in self.config.macros:
                raise Unreadable(f"{path} is the view of {cell}, which is no [[macro]] of {config_path}")
            if self.config.is_block(cell):
                self.library.add_block(path, cell)
            else:
                view = MacroView(path)
                self.views[view.cell] = view
                self.library.add_view(view)

        final = os.path.join(folder, "layout", "final.v")
        modules = netlist.read_verilog(final)
        if self.top not in modules:
            raise Unreadable(f"{final} has no module {self.top}")
        self.module = modules[self.top]
        for cell in {instance.cell for instance in self.module.instances}:
            self.library.kind(cell)
        self.graph = netlist.Graph(self.module, self.library.directions())
        self.activity = Activity(os.path.join(folder, "activity", "activity.tcl"))
        self.rows = read_instances(os.path.join(power_dir, "instances.tsv"))

        self.classify()
        self.macro_parts()
        self.blocks = {}
        self.own = None

    # Classification ----------------------------------------------------------

    def classify(self):
        for port in self.clock_ports:
            if self.module.ports.get(port) != "input":
                raise Unreadable(f"clock {port} of {self.config.design} is not an input of {self.top}")
        tree, self.clock_pins = trace_clocks(self.graph, self.library, self.clock_ports)
        unplaced = []
        self.kind = {}
        for name, cell in self.graph.cells.items():
            kind = self.library.kind(cell)
            if kind == "clock_gate" and name not in tree:
                unplaced.append(f"clock gate {name} is reached by no clock")
            if name in tree:
                self.kind[name] = tree[name]
            elif kind == "register":
                clocks = [pin for pin, _, _ in self.graph.pins[name] if self.library.pin(cell, pin)["clock"]]
                states = [self.clock_pins.get((name, pin)) for pin in clocks]
                if len(clocks) != 1 or states[0] is None:
                    unplaced.append(f"register {name} ({cell}) has no clock pin that a clock reaches")
                    continue
                self.kind[name] = "register_gated" if states[0][0] else "register_ungated"
            else:
                self.kind[name] = kind
        for name, (cell, internal, switching, leakage) in self.rows.items():
            if name in self.kind:
                if cell != self.graph.cells[name]:
                    unplaced.append(f"{name} is {cell} in the power table and {self.graph.cells[name]} in the netlist")
            elif name in self.graph.cells:
                continue
            elif PHYSICAL.match(cell):
                self.kind[name] = "physical"
            else:
                unplaced.append(f"{name} ({cell}) is in the power table and not in the netlist")
        if unplaced:
            shown = "; ".join(unplaced[:5]) + (f"; and {len(unplaced) - 5} more" if len(unplaced) > 5 else "")
            raise Unreadable(f"{self.name}: cannot place {len(unplaced)} instances: {shown}")

    def names(self, kind):
        return [name for name in self.rows if self.kind.get(name) == kind]

    # Register files ----------------------------------------------------------

    def macro_parts(self):
        self.macros = {}
        for name in sorted(self.names("macro")):
            cell, internal, switching, leakage = self.rows[name]
            view = self.views[cell]
            pins = macro_pin_power(view, name, self.activity)
            clock = {pin: watts for pin, watts in pins.items() if view.pins[pin]["clock"]}
            gates = {}
            for pin in clock:
                if pin not in CLOCK_ENABLES:
                    raise Unreadable(f"{name}: clock pin {pin} has no enable known to this reading")
                if (name, pin) not in self.clock_pins:
                    raise Unreadable(f"{name}: clock pin {pin} is reached by no clock")
                gates[pin] = self.clock_pins[(name, pin)][0]
            self.macros[name] = {
                "cell": cell,
                "clock": clock,
                "gates": gates,
                "enables": sum(watts for pin, watts in pins.items()
                               if not view.pins[pin]["clock"] and view.pins[pin]["width"] is None),
                "buses": sum(watts for pin, watts in pins.items() if view.pins[pin]["width"] is not None),
                "internal": internal,
                "other": internal - sum(clock.values()) + switching,
                "switching": switching,
                "leakage": leakage,
                "fixed": self.config.macro_mw.get(cell, 0.0) / 1000.0,
                "view": view,
            }

    def ungated_pins(self):
        return [(name, pin) for name, entry in self.macros.items() for pin, gate in entry["gates"].items()
                if gate is None]

    def estimated(self):
        return bool(self.ungated_pins()) or any(block.estimated() for _, block in self.blocks.values())

    # Registers ---------------------------------------------------------------

    def toggles(self, name):
        cell = self.graph.cells[name]
        outputs = [pin for pin, _ in self.graph.outputs(name)]
        if not outputs:
            raise Unreadable(f"register {name} ({cell}) has no output")
        return max(self.activity.density(f"{name}.{pin}") for pin in outputs) / self.rate_hz

    def holding(self, name):
        return self.toggles(name) < HOLDING_TOGGLES_PER_CYCLE

    # Parts -------------------------------------------------------------------

    def own_parts(self):
        """Power of the level's own cells by part, as [count, watts]."""
        if self.own is None:
            self.own = self.count_parts()
        return collections.OrderedDict((label, list(value)) for label, value in self.own.items())

    def count_parts(self):
        parts = collections.OrderedDict()

        def add(label, count, watts):
            entry = parts.setdefault(label, [0, 0.0])
            entry[0] += count
            entry[1] += watts

        macros = self.macros.values()
        for pin in CLOCK_ENABLES:
            add(f"Register files, {pin} pins", len(self.macros), sum(entry["clock"].get(pin, 0.0) for entry in macros))
        add("Register files, other pins and outputs", len(self.macros), sum(entry["other"] for entry in macros))
        add("Register files, leakage", len(self.macros), sum(entry["leakage"] for entry in macros))
        add("Register files, fixed figure", len(self.macros), sum(entry["fixed"] for entry in macros))

        labels = collections.OrderedDict([
            ("clock_buffer", "Clock buffers and inverters"),
            ("clock_logic", "Clock select cells"),
            ("clock_gate", "Clock gate cells"),
            ("register_gated", "Registers behind a clock gate"),
            ("register_holding", "Registers not behind a gate, mostly holding"),
            ("register_ungated", "Registers not behind a gate, the others"),
            ("logic", "Combinational logic"),
            ("physical", "Physical cells"),
        ])
        for label in labels.values():
            add(label, 0, 0.0)
        for flavour in FLAVOUR_NAMES.values():
            add(f"Standard cell leakage, {flavour}", 0, 0.0)
        for name, (cell, internal, switching, leakage) in self.rows.items():
            kind = self.kind[name]
            if kind in ("macro", "block"):
                continue
            if kind == "register_ungated" and self.holding(name):
                kind = "register_holding"
            add(labels[kind], 1, internal + switching)
            if kind == "physical":
                add(labels[kind], 0, leakage)
                continue
            match = FLAVOUR.search(cell)
            if not match:
                raise Unreadable(f"cannot place the leakage of {name}: {cell} names no threshold voltage")
            add(f"Standard cell leakage, {FLAVOUR_NAMES[match.group(1)]}", 1, leakage)
        if parts["Physical cells"][1] == 0.0:
            del parts["Physical cells"]
        return parts

    def block_rows(self):
        rows = collections.OrderedDict()
        for cell, (count, block) in self.blocks.items():
            table = sum(sum(self.rows[name][1:]) for name in self.names("block") if self.graph.cells[name] == cell)
            rows[f"{cell} instances at their own run's power"] = [count, table + count * block.power_w]
        return rows

    def parts(self):
        parts = self.own_parts()
        parts.update(self.block_rows())
        return parts

    def whole_parts(self, estimate=None):
        """Power by part with every block's parts in, now or after gating."""
        parts = self.own_parts()
        if estimate is not None:
            gates = 0
            for name, pin in self.ungated_pins():
                duty = self.activity.duty(f"{name}.{CLOCK_ENABLES[pin]}")
                parts[f"Register files, {pin} pins"][1] -= self.macros[name]["clock"][pin] * (1.0 - duty)
                gates += 1
            parts["Clock gate cells"][0] += gates
            parts["Clock gate cells"][1] += gates * estimate
        for cell, (count, block) in self.blocks.items():
            for label, (cells, watts) in block.whole_parts(estimate).items():
                entry = parts.setdefault(label, [0, 0.0])
                entry[0] += count * cells
                entry[1] += count * watts
        return parts

    def steady_w(self):
        """Power that the clock alone sets, whatever the workload."""
        own = sum(self.macros[name]["clock"][pin] for name, pin in self.ungated_pins())
        own += sum(entry["fixed"] + entry["leakage"] for entry in self.macros.values())
        own += sum(self.rows[name][3] for name in self.rows if self.kind[name] not in ("macro", "block"))
        own += sum(self.rows[name][1] + self.rows[name][2] for name in self.names("clock_buffer"))
        return own + sum(count * block.steady_w() for count, block in self.blocks.values())

    def bus_w(self):
        own = sum(entry["buses"] for entry in self.macros.values())
        return own + sum(count * block.bus_w() for count, block in self.blocks.values())


def link_blocks(levels):
    by_folder = {os.path.realpath(level.folder): level for level in levels}
    for level in levels:
        counts = collections.Counter(level.graph.cells[name] for name in level.names("block"))
        for cell, count in sorted(counts.items()):
            run = level.config.block_run(cell)
            block = by_folder.get(os.path.realpath(run))
            if block is None:
                raise Unreadable(f"{level.name} counts each {cell} with the run in {run}, "
                                 f"which is not among the levels; give it with --level")
            if block is level:
                raise Unreadable(f"{level.name} counts each {cell} with its own run")
            level.blocks[cell] = (count, block)


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

class Output:
    """Plain text on the terminal, and the same as reStructuredText on request."""

    def __init__(self):
        self.items = []

    def heading(self, text):
        self.items.append(("heading", text))
        print()
        print("-" * 78)
        print(text)
        print("-" * 78)

    def text(self, text):
        self.items.append(("text", text))
        print(text)

    def literal(self, lines):
        self.items.append(("literal", lines))
        for line in lines:
            print(f"  {line}")

    def table(self, title, header, rows):
        rows = [[str(cell) for cell in row] for row in rows]
        self.items.append(("table", title, header, rows))
        print()
        print(title)
        for line in simple_table(header, rows):
            print(line)

    def rst(self, title, command):
        lines = [title, "=" * len(title), "", "Made with::", "", f"    {command}", ""]
        for item in self.items:
            if item[0] == "heading":
                lines += [item[1], "-" * len(item[1]), ""]
            elif item[0] == "text":
                lines += [rst_text(item[1]), ""]
            elif item[0] == "literal":
                lines += ["::", ""] + [f"    {line}" for line in item[1]] + [""]
            else:
                _, title_text, header, rows = item
                lines += [rst_text(title_text), ""]
                lines += simple_table([rst_cell(cell) for cell in header],
                                      [[rst_cell(cell) for cell in row] for row in rows])
                lines.append("")
        return "\n".join(lines)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def rst_cell(cell):
    # Instance and pin names go in literals, and an empty first cell would
    # join its row to the one above
    if cell == "":
        return "."
    if " " not in cell and re.search(r"[_*`|\\\[]", cell):
        return f"``{cell}``"
    return cell


def rst_text(text):
    words = []
    for word in text.split(" "):
        match = re.fullmatch(r"(\(?)(.*?)([,.;:)]*)", word)
        opening, core, closing = match.groups()
        if re.search(r"[_*`|\\\[]", core):
            core = f"``{core}``"
        words.append(opening + core + closing)
    return " ".join(words)


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def shown_labels(tables):
    """Parts in their own order, each that holds a cell in any table."""
    labels = []
    for parts in tables:
        labels += [label for label in parts if label not in labels]
    return [label for label in labels if any(parts.get(label, [0])[0] for parts in tables)]


def report_inputs(out, levels):
    rows = []
    for level in levels:
        rows.append((level.name, level.top, level.folder, level.config_path, level.verdict,
                     f"{level.figures['power_mw']:.3f}"))
    out.table("Levels read, each from its sign-off run and configuration",
              ["Level", "Top", "Run", "Configuration", "Verdict", "power_mw"], rows)
    rows = [(level.name, level.config.gds, level.gds_hash) for level in levels]
    for level in levels:
        for cell, (count, block) in level.blocks.items():
            key = level.config.expand(level.config.macros[cell].get("gds", ""))
            rows.append((f"{level.name}, its {cell}", key, level.inputs.get(key, "not among the inputs")))
    out.table("GDS of each level, SHA-256 as report.json gives it", ["Level", "GDS", "SHA-256"], rows)
    for level in levels:
        for item in level.power_check.get("items", []):
            if item.get("name") == "total":
                out.text(f"{level.name}: power check total {item.get('text')}")
        for note in level.power_check.get("notes", []):
            out.text(f"{level.name}: power check note: {note}")


def report_parts(out, levels):
    tables = [level.parts() for level in levels]
    labels = shown_labels(tables)
    header = ["Part"]
    for level in levels:
        header += [level.name, "Share"]
    rows = []
    for label in labels:
        row = [label]
        for level, parts in zip(levels, tables):
            count, watts = parts.get(label, [0, 0.0])
            row += [f"{mw(watts):.3f}", pct(watts, level.power_w)] if count else [".", "."]
        rows.append(row)
    sums = [sum(watts for _, watts in parts.values()) for parts in tables]
    rows.append(["Sum of the parts"] + [value for total in sums for value in (f"{mw(total):.3f}", "")])
    rows.append(["power_mw"] + [value for level in levels for value in (f"{mw(level.power_w):.3f}", "")])
    out.table("Power of each level's own cells at its workload, in mW. A dynamic part holds the internal "
              "power of its cells and the switching power of the nets they drive.", header, rows)

    problems = []
    for level, total in zip(levels, sums):
        difference = mw(total - level.power_w)
        out.text(f"{level.name}: the parts sum to {mw(total):.4f} mW against power_mw {mw(level.power_w):.4f} mW, "
                 f"difference {difference:+.4f} mW (tolerance {SUM_TOLERANCE_MW} mW)")
        if abs(difference) > SUM_TOLERANCE_MW:
            problems.append(f"{level.name}: the parts sum to {mw(total):.4f} mW, power_mw is {mw(level.power_w):.4f} mW")
    out.text(f"A register not behind a gate counts as mostly holding when its outputs change in under "
             f"{HOLDING_TOGGLES_PER_CYCLE:.0%} of the cycles of the first clock of its level's design.")
    return problems


def report_arithmetic(out, level):
    name = sorted(level.macros)[0]
    entry = level.macros[name]
    view = entry["view"]
    lines = [f"{name} ({entry['cell']}) at {level.rate_hz / 1e6:.2f} MHz"]
    for pin in CLOCK_ENABLES:
        density, duty = level.activity.get(f"{name}.{pin}")
        rise, fall = flat_energy(view, pin)
        gate = entry["gates"][pin]
        lines.append(f"{pin:<8} ({rise} + {fall}) pJ / 2 x {density:.5g} per s "
                     f"(x {density / level.rate_hz / 2:.4f} of the cycles)  {mw(entry['clock'][pin]):8.4f} mW"
                     + (f"  behind {gate}" if gate else "  ungated"))
    for pin in CLOCK_ENABLES.values():
        density, duty = level.activity.get(f"{name}.{pin}")
        rise, fall = flat_energy(view, pin)
        lines.append(f"{pin:<8} ({rise} + {fall}) pJ / 2 x {density:.5g} per s, duty {duty:.4f}")
    lines.append(f"{'enables':<8} {mw(entry['enables']):.5f} mW by the view; internal less clock pins in the "
                 f"power table {mw(entry['internal'] - sum(entry['clock'].values())):.5f} mW")
    lines.append(f"{'outputs':<8} switching of the output nets  {mw(entry['switching']):8.4f} mW")
    lines.append(f"{'leakage':<8} from the power table  {mw(entry['leakage']):8.4f} mW")
    lines.append(f"{'fixed':<8} power.macro_mw  {mw(entry['fixed']):8.4f} mW")
    whole = entry["internal"] + entry["switching"] + entry["leakage"] + entry["fixed"]
    lines.append(f"{'total':<8} {mw(whole):.4f} mW, of which clock pins {pct(sum(entry['clock'].values()), whole)}")
    lines.append(f"{'buses':<8} address, data and mask pins by the view at their activity "
                 f"{mw(entry['buses']):.4f} mW, not in the power table")
    out.text(f"Clock pin power of one register file of {level.name}:")
    out.literal(lines)
    blocks = sum(count for count, _ in level.blocks.values())
    whole_bus = level.bus_w()
    out.text(f"{level.name}: the views' energy at the register files' bus pins comes to "
             f"{mw(sum(item['buses'] for item in level.macros.values())):.3f} mW in the level's own cells"
             + (f" and {mw(whole_bus):.3f} mW with its {blocks} blocks" if blocks else "")
             + f" ({pct(whole_bus, level.power_w)} of power_mw), which the power table does not hold.")


def report_enables(out, level):
    rows = []
    for name, entry in level.macros.items():
        gates = sorted({"gated" if gate else "ungated" for gate in entry["gates"].values()})
        values = []
        for pin in list(CLOCK_ENABLES.values()) + list(CLOCK_ENABLES):
            density, duty = level.activity.get(f"{name}.{pin}")
            values += [f"{100 * duty:.2f}%", f"{density / level.rate_hz:.4f}"]
        rows.append((name, "/".join(gates), *values))
    header = ["Register file", "Clocks"]
    for pin in list(CLOCK_ENABLES.values()) + list(CLOCK_ENABLES):
        header += [f"{pin} duty", "toggles"]
    out.table(f"Enables and clock pins of the register files of {level.name}, duty and toggles per cycle",
              header, rows)


def report_registers(out, level):
    gated = level.names("register_gated")
    ungated = level.names("register_ungated")
    gates = level.names("clock_gate")
    whole = len(gated) + len(ungated)

    def power(names):
        return sum(sum(level.rows[name][1:]) for name in names)

    rows = [("behind a clock gate", len(gated), pct(len(gated), whole), f"{mw(power(gated)):.3f}",
             f"{mw(power(gated)) / max(len(gated), 1) * 1000:.2f}"),
            ("not behind a gate", len(ungated), pct(len(ungated), whole), f"{mw(power(ungated)):.3f}",
             f"{mw(power(ungated)) / max(len(ungated), 1) * 1000:.2f}"),
            ("all", whole, "100.0%", f"{mw(power(gated + ungated)):.3f}", ".")]
    out.table(f"Registers of {level.name} by clock, power with leakage",
              ["Clock", "Registers", "Share", "mW", "uW each"], rows)
    macro_gates = sorted({gate for entry in level.macros.values() for gate in entry["gates"].values() if gate})
    out.text(f"{level.name}: {len(gates)} clock gates, {mw(power(gates)):.3f} mW with leakage; of them "
             f"{len(macro_gates)} drive register file clock pins, {mw(power(macro_gates)):.3f} mW")

    modules = collections.defaultdict(lambda: [0, 0.0, 0])
    for name in ungated:
        path = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")[:-1]]
        entry = modules[".".join(path[:2]) or "(top level)"]
        entry[0] += 1
        entry[1] += sum(level.rows[name][1:])
        entry[2] += level.holding(name)
    ranked = sorted(modules.items(), key=lambda item: -item[1][1])
    rows = [(key, count, f"{mw(watts):.3f}", holding) for key, (count, watts, holding) in ranked[:8]]
    if len(ranked) > 8:
        rest = [value for _, value in ranked[8:]]
        rows.append(("others", sum(item[0] for item in rest), f"{mw(sum(item[1] for item in rest)):.3f}",
                     sum(item[2] for item in rest)))
    out.table(f"Registers of {level.name} not behind a gate, by module, power with leakage",
              ["Module", "Registers", "mW", "Mostly holding"], rows)


def report_vt(out, levels):
    rows = []
    for level in levels:
        parts = level.own_parts()
        leakage = {flavour: parts[f"Standard cell leakage, {flavour}"] for flavour in FLAVOUR_NAMES.values()}
        whole = sum(watts for _, watts in leakage.values())
        for flavour, (count, watts) in leakage.items():
            if count:
                rows.append((level.name, flavour, count, f"{watts * 1e6:.1f}", pct(watts, whole)))
    out.table("Standard cell leakage of each level's own cells by threshold voltage",
              ["Level", "Flavour", "Cells", "uW", "Share"], rows)


def report_estimate(out, level, gate_w):
    rows = []
    recovered = 0.0
    for name, entry in level.macros.items():
        saving = 0.0
        for pin, gate in entry["gates"].items():
            if gate is None:
                saving += entry["clock"][pin] * (1.0 - level.activity.duty(f"{name}.{CLOCK_ENABLES[pin]}"))
        recovered += saving
        rows.append((name, f"{mw(sum(entry['clock'].values())):.3f}", f"{mw(saving):.3f}"))
    now = sum(sum(entry["clock"].values()) for entry in level.macros.values())
    rows.append(("all register files", f"{mw(now):.3f}", f"{mw(recovered):.3f}"))
    out.table(f"Clock pin power of {level.name}'s own register files that gating by the enables recovers, "
              f"(1 - duty) of each pin's, in mW (estimate)", ["Register file", "Clock pins now", "Recovered"], rows)

    gates = len(level.ungated_pins())
    now_whole = sum(watts for _, watts in level.whole_parts().values())
    after_whole = sum(watts for _, watts in level.whole_parts(gate_w).values())
    rows = [("power_mw now", f"{mw(level.power_w):.3f}"),
            ("recovered at the level's own register files", f"-{mw(recovered):.3f}"),
            (f"{gates} new {GATE_CELL} at {gate_w * 1e6:.2f} uW each", f"+{mw(gates * gate_w):.3f}")]
    for cell, (count, block) in level.blocks.items():
        change = (sum(watts for _, watts in block.whole_parts().values())
                  - sum(watts for _, watts in block.whole_parts(gate_w).values()))
        rows.append((f"{count} x the change of {block.name}", f"-{mw(count * change):.3f}"))
    rows.append(("estimate after gating", f"{mw(after_whole - now_whole + level.power_w):.3f}"))
    fixed = level.whole_parts()["Register files, fixed figure"][1]
    rows.append(("fixed figure, not recoverable", f"{mw(fixed):.3f}"))
    out.table(f"Estimate of {level.name} after gating, in mW", ["Item", "mW"], rows)


def report_whole(out, levels, gate_w):
    columns = []
    for level in levels:
        columns.append((level.name, level.whole_parts()))
        if level.estimated():
            columns.append((f"{level.name}, gated (estimate)", level.whole_parts(gate_w)))
    labels = shown_labels([parts for _, parts in columns])
    rows = []
    for label in labels:
        row = [label]
        for _, parts in columns:
            count, watts = parts.get(label, [0, 0.0])
            row.append(f"{mw(watts):.3f}" if count else ".")
        rows.append(row)
    rows.append(["Sum"] + [f"{mw(sum(watts for _, watts in parts.values())):.3f}" for _, parts in columns])
    out.table("Power of each level with the parts of its blocks, in mW, before and after register file "
              "clock gating", ["Part"] + [name for name, _ in columns], rows)
    for level in levels:
        out.text(f"{level.name}: power that the clock alone sets (ungated register file clock pins, fixed "
                 f"figure, leakage, clock buffers) {mw(level.steady_w()):.3f} mW of {mw(level.power_w):.3f} mW "
                 f"({pct(level.steady_w(), level.power_w)})")


def report_block_ports(out, level):
    for cell, (count, block) in level.blocks.items():
        workload = re.search(r" on the run (\S+),", " ".join(item.get("text", "") for item in
                                                              block.power_check.get("items", [])))
        if not workload:
            raise Unreadable(f"{block.folder}/report.json: the power check names no workload run")
        rows = [[f"{block.name} bench ({workload.group(1)})"]
                + [f"{100 * block.activity.duty(port):.1f}%" for port in BLOCK_PORTS]]
        for name in sorted(name for name in level.names("block") if level.graph.cells[name] == cell):
            rows.append([f"{level.name} bench, {name}"]
                        + [f"{100 * level.activity.duty(f'{name}.{port}'):.1f}%" for port in BLOCK_PORTS])
        out.table(f"Duty of the ports of {cell} in each workload", ["Workload"] + BLOCK_PORTS, rows)
        blocks = set(level.names("block"))
        inside = [pin for pin in level.activity.pins
                  if pin.split(".", 1)[0] in blocks and pin.count(".") > 1]
        out.text(f"{level.name}: its activity holds {len(inside)} pins inside the {cell} instances")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def level_argument(text):
    name, _, rest = text.partition("=")
    folder, _, config = rest.rpartition(":")
    if not name or not folder or not config:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=SIGNOFF_DIR:CONFIG")
    return name, folder, config


def main():
    parser = argparse.ArgumentParser(description="Workload power of signed-off levels, taken apart by part.")
    parser.add_argument("--level", action="append", type=level_argument, required=True,
                        metavar="NAME=SIGNOFF_DIR:CONFIG",
                        help="a sign-off run and the configuration it was made with; a top needs its blocks' too")
    parser.add_argument("--gate-uw", type=float, default=GATE_UW,
                        help=f"power of one new {GATE_CELL} in the estimate for ungated register file clocks")
    parser.add_argument("--rst", metavar="FILE", help="write the tables as reStructuredText too")
    arguments = parser.parse_args()
    gate_w = arguments.gate_uw * 1e-6
    out = Output()

    try:
        if len({name for name, _, _ in arguments.level}) != len(arguments.level):
            raise Unreadable("two levels have the same name")
        levels = [Level(name, folder, config) for name, folder, config in arguments.level]
        link_blocks(levels)

        report_inputs(out, levels)
        problems = report_parts(out, levels)
        for level in levels:
            out.heading(f"{level.name}: {level.top}, {level.folder}")
            report_arithmetic(out, level)
            report_enables(out, level)
            report_registers(out, level)
            if level.estimated():
                report_estimate(out, level, gate_w)
            report_block_ports(out, level)
        out.heading("All levels")
        report_vt(out, levels)
        report_whole(out, levels, gate_w)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    print()
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"RESULT FAIL: the parts do not add up in {len(problems)} of {len(levels)} levels")
        return 1
    if arguments.rst:
        command = shlex.join(["python3", "scripts/power_parts.py"] + sys.argv[1:])
        with open(arguments.rst, "w") as handle:
            handle.write(out.rst("Workload power by part", command) + "\n")
        print(f"{arguments.rst} written")
    print("RESULT PASS: every level's parts add up to its power_mw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
