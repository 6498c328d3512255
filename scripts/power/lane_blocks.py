# =============================================================================
# lane_blocks.py   Lane cells and power by unit and class
# =============================================================================

import collections
import csv
import glob
import os
import re

# Units in data-flow order. A tie between units goes to the earlier one.
UNITS = ("u_lane_regs", "u_hb1", "u_hb2", "u_nco_mix", "u_cic", "u_upmix", "u_noise_shaper", "u_tx_pack",
         "u_lane_clocks")
CLOCK_TREE = "clock tree"
LANE_TOP = "lane top"
ROWS = UNITS + (CLOCK_TREE, LANE_TOP)

# Classes with their column labels
CLASSES = (
    ("enable", "Enable"),
    ("plain", "Plain"),
    ("gated", "Gated"),
    ("gates", "Gates"),
    ("tree", "Tree"),
    ("srams", "SRAMs"),
    ("other", "Other"),
)
CLASS_LEGEND = ["Enable: registers with a load enable (feedback select). Plain: registers without one.",
                "Gated: registers clocked from a load-enable clock gate. Gates: clock gates.",
                "Tree: clock tree buffers. Other: all other logic."]

# Gates under this unit are the stage gates. Every other clock gate is a
# load-enable gate.
STAGE_GATE_UNIT = "u_lane_clocks"

# Synthesis keeps the register's cell type in its instance name, and an E
# after the type marks a load enable ($_DFFE_PN0P_, $_SDFFE_PP0P_).
ENABLE_TYPE = re.compile(r"\$_(?:DFF|SDFF|SDFFC|DFFSR|ALDFF)E_")

KIT_LIBERTY = ("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               "sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib")


class BlockError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.memory = False


# The SRAM views leave out some semicolons, so a simple attribute ends at
# its line.
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?|(\})')


# Only cell, pin and bus groups and the attributes that mark directions,
# clock pins, flops, latches, clock gates and memories are kept.
def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, arguments, opening, attribute, value, closing = match.groups()
            if closing:
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                continue
            if group:
                if opening == ";":
                    continue
                name = arguments.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and group in ("ff", "latch", "statetable"):
                    cell.sequential = True
                elif cell is not None and group == "memory":
                    cell.memory = True
                continue
            if cell is None or not stack:
                continue
            value = value.strip().strip('"')
            kind, name = stack[-1]
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif kind in ("pin", "bus") and attribute == "direction":
                cell.directions[name] = value
            elif kind in ("pin", "bus") and attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clock_pins.add(name)
    for cell in cells.values():
        if cell.memory:
            cell.clock_pins.update(pin for pin in cell.directions if pin.endswith("CLK"))
    return cells


def kit_liberty():
    root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    paths = []
    for pattern in KIT_LIBERTY:
        found = sorted(glob.glob(os.path.join(root, pattern)))
        if not found:
            raise BlockError(f"no Liberty matches {pattern} under {root}")
        paths += found
    return paths


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",\s*", expression[1:-1].strip()) if part.strip()]
    else:
        parts = [expression] if expression else []
    return [net_name(part) for part in parts if not re.match(r"^\d+'[bBhHdD]", part.strip())]


class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s*|[^()\s]*)?)\s*\)")


def read_netlist(path, module):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise BlockError(f"module {module} not found in {path}")
    netlist = Netlist()
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        words = statement.split(None, 1)
        if len(words) < 2:
            continue
        keyword, rest = words
        if keyword in ("input", "output", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = [net_name(name) for name in (width.group(3) if width else rest).split(",")]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                names = [f"{name}[{index}]" for name in names for index in range(min(high, low), max(high, low) + 1)]
            (netlist.inputs if keyword == "input" else netlist.outputs).update(names)
        elif keyword == "assign":
            left, right = rest.split("=", 1)
            netlist.aliases[net_name(left)] = net_name(right)
        elif keyword not in ("wire", "supply0", "supply1", "tri"):
            head = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", rest, re.S)
            if not head:
                continue
            name = net_name(head.group(1))
            netlist.instances[name] = (keyword, {pin: bits(expression)
                                                 for pin, expression in CONNECTION.findall(head.group(2))})
    return netlist


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def unit_of_name(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS and "." in name else None


def classify(netlist, cells):
    missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    if missing:
        raise BlockError(f"{len(missing)} cells of the netlist have no Liberty view: {', '.join(missing[:5])}")

    # Drivers and loads of every net
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            for net in nets:
                net = netlist.net(net)
                if direction == "output":
                    drivers[net] = (name, pin)
                elif direction == "input":
                    loads[net].append((name, pin))

    def driver_of(net):
        return drivers.get(netlist.net(net))

    # Clock network, traced back from every clock pin through single-input
    # cells and clock gates to a lane port. Each register keeps the first
    # gate on its way.
    tree = set()
    feeding_gate = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin in cell.clock_pins & set(pins):
            gate = None
            nets = list(pins[pin])
            for _ in range(64):
                if not nets:
                    break
                source = driver_of(nets[0])
                if source is None:
                    break
                source_name = source[0]
                source_cell_name, source_pins = netlist.instances[source_name]
                source_cell = cells[source_cell_name]
                if source_cell.gate:
                    gate = gate or source_name
                    clock = next(iter(source_cell.clock_pins & set(source_pins)), None)
                    nets = source_pins.get(clock, [])
                    continue
                inputs = [pin for pin in source_pins if source_cell.directions.get(pin) == "input"]
                if source_cell.sequential or source_cell.memory or len(inputs) != 1:
                    break
                tree.add(source_name)
                nets = source_pins[inputs[0]]
            if not cell.gate:
                feeding_gate[name] = gate

    # Class of each cell
    classes = {}
    for name, (cell_name, _) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.memory:
            classes[name] = "srams"
        elif cell.gate:
            classes[name] = "gates"
        elif cell.sequential:
            gate = feeding_gate.get(name)
            if gate is not None and unit_of_name(gate) != STAGE_GATE_UNIT:
                classes[name] = "gated"
            elif ENABLE_TYPE.search(name):
                classes[name] = "enable"
            else:
                classes[name] = "plain"
        elif name in tree:
            classes[name] = "tree"
        else:
            classes[name] = "other"

    # Unit of each cell: by name, else the unit of the nearest cell that it
    # feeds, else of the nearest cell that feeds it.
    units = {}
    for name in netlist.instances:
        if classes[name] == "tree":
            units[name] = CLOCK_TREE
        elif unit_of_name(name):
            units[name] = unit_of_name(name)

    def spread(neighbours):
        frontier = [name for name in units if units[name] in UNITS]
        while frontier:
            reached = {}
            for name in frontier:
                for other in neighbours(name):
                    if other in units:
                        continue
                    if other not in reached or UNITS.index(units[name]) < UNITS.index(reached[other]):
                        reached[other] = units[name]
            units.update(reached)
            frontier = list(reached)

    def fan_in(name):
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        for pin, nets in pins.items():
            if cell.directions.get(pin) != "input" or pin in cell.clock_pins:
                continue
            for net in nets:
                source = driver_of(net)
                if source is not None:
                    yield source[0]

    def fan_out(name):
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        for pin, nets in pins.items():
            if cell.directions.get(pin) != "output":
                continue
            for net in nets:
                for load, _ in loads.get(netlist.net(net), ()):
                    yield load

    spread(fan_in)
    spread(fan_out)
    for name in netlist.instances:
        units.setdefault(name, LANE_TOP)
    return {name: (units[name], classes[name]) for name in netlist.instances}


def lane_blocks(netlist_path, module="dsm_lane", liberty=None):
    cells = read_liberty(liberty or kit_liberty())
    return classify(read_netlist(netlist_path, module), cells)


# -----------------------------------------------------------------------------
# Power tables
# -----------------------------------------------------------------------------

# Instance tables hold instance, cell, internal_w, switching_w, leakage_w
# and total_w. Instances that the netlist does not hold (fill, tap and
# antenna cells) are summed apart, and must draw no power.
def read_instances(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise BlockError(f"{path} holds no instance power table")
    return rows


class Breakdown:
    def __init__(self):
        self.power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        self.cells = collections.Counter()
        self.outside_cells = 0
        self.outside_mw = 0.0

    def total_mw(self):
        return sum(values[3] for values in self.power.values()) + self.outside_mw


def breakdown(rows, blocks):
    result = Breakdown()
    for row in rows:
        name = row["instance"].replace("\\", "")
        values = [1000.0 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if name not in blocks:
            result.outside_cells += 1
            result.outside_mw += values[3]
            continue
        block = blocks[name]
        result.cells[block] += 1
        result.power[block] = [sum(pair) for pair in zip(result.power[block], values)]
    missing = len(blocks) - sum(result.cells.values())
    if missing:
        raise BlockError(f"{missing} cells of the netlist have no row in the instance table")
    if result.outside_mw > 0.001:
        raise BlockError(f"{result.outside_cells} cells outside the netlist draw {result.outside_mw:.3f} mW")
    return result


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(values, number):
    header = f"{'Unit':16}" + "".join(f"{label:>10}" for _, label in CLASSES) + f"{'Total':>10}"
    rule = "-" * len(header)
    lines = [header, rule]
    column_sums = {key: 0 for key, _ in CLASSES}
    for row in ROWS:
        cells = [values.get((row, key), 0) for key, _ in CLASSES]
        if not any(cells):
            continue
        for (key, _), value in zip(CLASSES, cells):
            column_sums[key] += value
        lines.append(f"{row:16}" + "".join(number(value) for value in cells) + number(sum(cells)))
    sums = [column_sums[key] for key, _ in CLASSES]
    lines += [rule, f"{'Lane':16}" + "".join(number(value) for value in sums) + number(sum(sums))]
    return lines


def cell_table(result):
    return table(dict(result.cells), lambda value: f"{value:10,d}")


def power_table(result):
    return table({block: values[3] for block, values in result.power.items()}, lambda value: f"{value:10.3f}")


def share_lines(result):
    total = result.total_mw()
    by_class = collections.defaultdict(float)
    for (_, key), values in result.power.items():
        by_class[key] += values[3]
    registers = by_class["enable"] + by_class["plain"] + by_class["gated"]
    clock = by_class["gates"] + by_class["tree"]
    srams = by_class["srams"]
    return [f"{'Registers':16}{registers:10.3f} mW  {100.0 * registers / total:5.1f} %",
            f"{'Clock network':16}{clock:10.3f} mW  {100.0 * clock / total:5.1f} %",
            f"{'SRAMs':16}{srams:10.3f} mW  {100.0 * srams / total:5.1f} %"]
