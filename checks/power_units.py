#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import os
import re
import sys
import threading
from collections import Counter, defaultdict

TOLERANCE_PCT = 0.5
OUTPUT_BUDGET_NS = 5.1
BOARD_LOAD_PF = 10.0
PAD_INPUT_SLEW_NS = 0.1
PAD_VARIANTS = ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
SRAM_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
KINDS = ("pad", "macro", "clock", "sequential", "combinational")


class PowerError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing input file {path}")
    if os.path.getsize(path) == 0:
        raise PowerError(f"empty input file {path}")
    return path


# liberty

class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokenize(path, pattern, kinds, language):
    # kinds names the token of each group of the pattern; text that no group keeps is skipped
    with open(need_file(path)) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise PowerError(f"{path}: unreadable {language} at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        for group, kind in enumerate(kinds, 1):
            if match.group(group) is not None:
                tokens.append((kind, match.group(group)))
                break
    return tokens


def parse_liberty(path):
    tokens = tokenize(path, LIBERTY_TOKEN, ("s", "p", "w"), "Liberty")

    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, value = tokens[index]
        if kind == "p" and value == "}":
            stack.pop()
            if not stack:
                raise PowerError(f"{path}: unbalanced braces")
            index += 1
            continue
        if kind == "p" and value == ";":
            index += 1
            continue
        if kind == "p":
            raise PowerError(f"{path}: unexpected '{value}' in Liberty")
        name = value
        index += 1
        if index < count and tokens[index] == ("p", ":"):
            index += 1
            parts = []
            while index < count and tokens[index] != ("p", ";") and tokens[index] != ("p", "}"):
                parts.append(tokens[index][1])
                index += 1
                if index < count and tokens[index][0] != "p" and len(parts) == 1:
                    break
            stack[-1].attrs[name] = " ".join(parts)
            continue
        if index < count and tokens[index] == ("p", "("):
            index += 1
            args = []
            part = ""
            while index < count and tokens[index] != ("p", ")"):
                if tokens[index] == ("p", ","):
                    args.append(part)
                    part = ""
                else:
                    part += tokens[index][1]
                index += 1
            if part:
                args.append(part)
            index += 1
            if index < count and tokens[index] == ("p", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            continue
        raise PowerError(f"{path}: cannot read Liberty statement '{name}'")
    if len(stack) != 1:
        raise PowerError(f"{path}: Liberty ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise PowerError(f"{path}: expected one library group")
    return libraries[0]


class Cell:
    def __init__(self, name, library, source, group):
        self.name = name
        self.library = library
        self.source = source
        self.group = group
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = bool(group.children("ff") or group.children("latch") or group.children("ff_bank")
                               or group.children("latch_bank"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.gate_clock_pins = set()
        for holder in group.children("pin") + group.children("bus"):
            names = holder.args
            direction = holder.attrs.get("direction")
            clock = holder.attrs.get("clock") == "true"
            gate_clock = holder.attrs.get("clock_gate_clock_pin") == "true"
            members = [holder] + holder.children("pin")
            for member in members:
                for raw in (member.args if member is not holder else names):
                    base = raw.split("[")[0]
                    member_direction = member.attrs.get("direction", direction)
                    if member_direction:
                        self.directions[base] = member_direction
                    if clock or member.attrs.get("clock") == "true":
                        self.clock_pins.add(base)
                    if gate_clock or member.attrs.get("clock_gate_clock_pin") == "true":
                        self.gate_clock_pins.add(base)
                    if "function" in member.attrs:
                        self.functions[base] = member.attrs["function"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]


def load_cells(paths):
    cells = {}
    libraries = {}
    for path, role in paths:
        library = parse_liberty(path)
        libraries[path] = library
        for group in library.children("cell"):
            if not group.args:
                raise PowerError(f"{path}: cell without a name")
            cell = Cell(group.args[0], library, path, group)
            cell.role = role
            cells.setdefault(cell.name, cell)
    return cells, libraries


def liberty_paths(level_dir):
    script = need_file(os.path.join(level_dir, "power", "power.tcl"))
    with open(script) as handle:
        text = handle.read()
    match = re.search(r'set ::so::libs \[list ((?:"[^"]*"\s*)+)\]', text)
    if not match:
        raise PowerError(f"{script}: no Liberty list")
    paths = []
    for path in re.findall(r'"([^"]*)"', match.group(1)):
        local = os.path.join(level_dir, "power", os.path.basename(path))
        if re.fullmatch(r"macro\d+\.lib", os.path.basename(path)):
            paths.append((need_file(local), "macro"))
        else:
            paths.append((need_file(path), "library"))
    return paths


def table_values(group):
    values = group.attrs.get("values")
    if values is None:
        raise PowerError(f"table {group.kind} without values")
    rows = [[float(item) for item in row.replace("\\", "").split(",") if item.strip()] for row in values]
    return rows


def table_index(group, name):
    index = group.attrs.get(name)
    if index is None:
        return None
    return [float(item) for item in index[0].split(",")]


def interpolate_1d(axis, values, x):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[position], axis[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (x - x0) / (x1 - x0)


def lookup(group, slew, load):
    rows = table_values(group)
    first = table_index(group, "index_1")
    second = table_index(group, "index_2")
    if first is None or second is None:
        raise PowerError(f"table {group.kind} without its own indices")
    column = [interpolate_1d(second, row, load) for row in rows]
    return interpolate_1d(first, column, slew)


# verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:#=])", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.connections = {}


def read_verilog(path):
    tokens = tokenize(path, VERILOG_TOKEN, ("id", "id", "num", "p"), "Verilog")

    netlist = Netlist()
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise PowerError(f"{path}: expected '{value}', found '{found}'")
        index += 1

    def reference():
        nonlocal index
        kind, value = tokens[index]
        if value == "{":
            index += 1
            bits = []
            while tokens[index][1] != "}":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                bits.extend(reference())
            index += 1
            return bits
        if kind == "num":
            index += 1
            return ["'" + value]
        if kind != "id":
            raise PowerError(f"{path}: bad net reference at '{value}'")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            first = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                last = int(tokens[index + 3][1])
                index += 5
                step = -1 if first >= last else 1
                return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
            index += 3
            return [f"{value}[{first}]"]
        if value in netlist.buses:
            first, last = netlist.buses[value]
            step = -1 if first >= last else 1
            return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
        return [value]

    while index < len(tokens):
        kind, value = tokens[index]
        if value == "module":
            if netlist.module is not None:
                raise PowerError(f"{path}: more than one module")
            netlist.module = tokens[index + 1][1]
            index += 2
            while tokens[index][1] != ";":
                index += 1
            index += 1
        elif value in ("input", "output", "inout", "wire"):
            index += 1
            bus = None
            if tokens[index][1] == "[":
                bus = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                index += 5
            while True:
                name = tokens[index][1]
                index += 1
                if bus:
                    netlist.buses[name] = bus
                if value != "wire":
                    netlist.ports[name] = value
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect(";")
                break
        elif value == "endmodule":
            index += 1
        elif value == "assign":
            raise PowerError(f"{path}: assign statements are not read")
        elif kind == "id":
            cell = value
            name = tokens[index + 1][1]
            index += 2
            expect("(")
            pins = []
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                bits = [] if tokens[index][1] == ")" else reference()
                expect(")")
                pins.append((pin, bits))
            index += 1
            expect(";")
            if name in netlist.instances:
                raise PowerError(f"{path}: instance {name} twice")
            netlist.instances[name] = cell
            netlist.connections[name] = pins
        else:
            raise PowerError(f"{path}: unexpected '{value}'")
    if netlist.module is None:
        raise PowerError(f"{path}: no module")
    return netlist


# run inputs

def read_instances(path):
    rows = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise PowerError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise PowerError(f"{path}:{number}: line without its end (file cut short?): {line!r}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PowerError(f"{path}:{number}: {len(fields)} fields instead of 6: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise PowerError(f"{path}:{number}: power that is not a number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise PowerError(f"{path}:{number}: total is not the sum of its parts: {line.strip()!r}")
            if fields[0] in rows:
                raise PowerError(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_figures(path):
    with open(need_file(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise PowerError(f"{path}: {error}")
    figures = report.get("figures", {})
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        raise PowerError(f"{path}: no figure {', '.join(missing)}")
    return report


ACTIVITY_LINE = re.compile(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise PowerError(f"{path}:{number}: unreadable activity line {line[:80]!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise PowerError(f"{path}: no activity")
    return activity


# one level

class Level:
    def __init__(self, directory, label):
        self.directory = directory
        self.label = label
        self.report = read_figures(os.path.join(directory, "report.json"))
        self.figures = self.report["figures"]
        self.power = read_instances(os.path.join(directory, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(directory, "activity", "activity.tcl"))
        self.netlist = read_verilog(os.path.join(directory, "layout", "final.v"))
        need_file(os.path.join(directory, "layout", "final.def"))
        self.liberty_paths = liberty_paths(directory)
        self.cells, self.libraries = load_cells(self.liberty_paths)
        self.name = self.netlist.module
        self.connect()

    def cell(self, instance):
        return self.cells.get(self.netlist.instances.get(instance) or self.power[instance][0])

    def connect(self):
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.pin_net = {}
        for port, direction in self.netlist.ports.items():
            bits = [port] if port not in self.netlist.buses else None
            if bits is None:
                first, last = self.netlist.buses[port]
                step = -1 if first >= last else 1
                bits = [f"{port}[{bit}]" for bit in range(first, last + step, step)]
            for bit in bits:
                if direction == "input":
                    self.drivers[bit].append((None, bit))
                else:
                    self.sinks[bit].append((None, bit))
        for instance, pins in self.netlist.connections.items():
            cell = self.cells.get(self.netlist.instances[instance])
            if cell is None:
                continue
            for pin, bits in pins:
                direction = cell.directions.get(pin)
                if direction is None:
                    raise PowerError(f"{self.label}: pin {pin} of {instance} is not in the Liberty of {cell.name}")
                for offset, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if net.startswith("'"):
                        continue
                    self.pin_net[(instance, name)] = net
                    if direction == "input":
                        self.sinks[net].append((instance, name))
                    else:
                        self.drivers[net].append((instance, name))

        # every logic instance in both the netlist and the power table
        unpowered = [name for name, cell in self.netlist.instances.items()
                     if name not in self.power and cell in self.cells]
        if unpowered:
            raise PowerError(f"{self.label}: {len(unpowered)} netlist instances without power, e.g. {unpowered[0]}")
        # physical cells of the pad ring and fillers have no Liberty and must draw nothing
        for instance, row in self.power.items():
            if row[0] in self.cells:
                continue
            if row[4] != 0.0:
                raise PowerError(f"{self.label}: {instance} of {row[0]} has power but no Liberty")
            physical = Cell(row[0], None, None, Group("cell", [row[0]]))
            physical.role = "physical"
            self.cells[row[0]] = physical
        unplaced = [name for name, row in self.power.items()
                    if name not in self.netlist.instances and self.cells[row[0]].directions
                    and not row[0].startswith("sg13g2_Filler")]
        if unplaced:
            raise PowerError(f"{self.label}: {len(unplaced)} powered instances not in the netlist, e.g. {unplaced[0]}")

    def mw(self, instance, column=4):
        return self.power[instance][column] * 1e3


def pin_base(pin):
    return pin.split("[")[0]


def is_pad(cell_name):
    return cell_name.startswith("sg13g2_IOPad")


def is_mux(cell):
    return "S" in cell.directions and "A0" in cell.directions and "A1" in cell.directions


def buffer_polarity(cell):
    if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    source = cell.inputs()[0]
    function = cell.functions.get(cell.outputs()[0], "").replace(" ", "").strip("()")
    if function == source:
        return 1
    if function in (f"!{source}", f"{source}'", f"!({source})"):
        return -1
    return None


# clock network

def held_select(level, net, port="test_mode"):
    polarity = 1
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance is None:
            return polarity if pin == port else None
        cell = level.cell(instance)
        step = buffer_polarity(cell)
        if step is None:
            return None
        polarity *= step
        net = level.pin_net.get((instance, cell.inputs()[0]))
        if net is None:
            return None
    return None


def trace_clocks(level):
    # endpoints: clock pins of registers and macros
    endpoints = {}
    for instance, pins in level.netlist.connections.items():
        cell = level.cell(instance)
        if cell is None or not (cell.sequential or cell.role == "macro"):
            continue
        for pin, bits in pins:
            if pin in cell.clock_pins:
                for offset in range(len(bits)):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if (instance, name) in level.pin_net:
                        endpoints[(instance, name)] = level.pin_net[(instance, name)]

    def passing_inputs(instance, cell):
        if cell.clock_gate:
            return sorted(cell.gate_clock_pins or cell.clock_pins)
        if cell.sequential or cell.role == "macro":
            return []
        return [pin for pin in cell.inputs() if not (is_mux(cell) and pin == "S")]

    # roots from the endpoints backward
    roots = set()
    seen = set()
    stack = list(set(endpoints.values()))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.drivers.get(net, []):
            if instance is None:
                roots.add(pin)
                continue
            cell = level.cell(instance)
            if cell.sequential or cell.role == "macro":
                roots.add(f"{instance}/{pin}")
                continue
            for source in passing_inputs(instance, cell):
                source_net = level.pin_net.get((instance, source))
                if source_net is not None:
                    stack.append(source_net)

    # select of each clock mux in functional mode
    mux_select = {}

    # forward from the roots, once for all paths and once with the functional mux selects
    any_labels = defaultdict(set)
    func_labels = defaultdict(set)
    members = set()
    for root in sorted(roots):
        if "/" in root:
            instance, pin = root.split("/")
            start = level.pin_net.get((instance, pin))
        else:
            start = root
        for labels, functional in ((any_labels, False), (func_labels, True)):
            stack = [start]
            while stack:
                net = stack.pop()
                if root in labels[net]:
                    continue
                labels[net].add(root)
                for instance, pin in level.sinks.get(net, []):
                    if instance is None:
                        continue
                    cell = level.cell(instance)
                    if cell.sequential or cell.role == "macro":
                        continue
                    if cell.clock_gate and pin_base(pin) not in (cell.gate_clock_pins or cell.clock_pins):
                        continue
                    if is_mux(cell):
                        if pin == "S":
                            continue
                        if functional:
                            if instance not in mux_select:
                                mux_select[instance] = held_select(level, level.pin_net.get((instance, "S")))
                            held = mux_select[instance]
                            if held is not None and pin != ("A0" if held > 0 else "A1"):
                                continue
                    # A cell that drives no load, such as the spare clock gate, is logic in sign-off's
                    # sums.
                    if not functional and any(level.sinks.get(level.pin_net.get((instance, out)))
                                              for out in cell.outputs()):
                        members.add(instance)
                    for out in cell.outputs():
                        out_net = level.pin_net.get((instance, out))
                        if out_net is not None:
                            stack.append(out_net)

    return endpoints, roots, members, any_labels, func_labels, mux_select


def downstream(level, members, endpoints):
    # units of the register clock pins and pads below each clock network cell
    endpoint_by_net = defaultdict(list)
    for (instance, pin), net in endpoints.items():
        endpoint_by_net[net].append(instance)
    below = {}

    def visit(instance):
        if instance in below:
            return below[instance]
        below[instance] = Counter()
        counts = Counter()
        cell = level.cell(instance)
        for out in cell.outputs():
            net = level.pin_net.get((instance, out))
            if net is None:
                continue
            for target in endpoint_by_net.get(net, []):
                counts[target] += 1
            for sink, pin in level.sinks.get(net, []):
                if sink is None or sink not in members:
                    continue
                sink_cell = level.cell(sink)
                if sink_cell.clock_gate and pin_base(pin) not in (sink_cell.gate_clock_pins or sink_cell.clock_pins):
                    continue
                if is_mux(sink_cell) and pin == "S":
                    continue
                if is_pad(sink_cell.name):
                    counts[sink] += 1
                counts.update(visit(sink))
        below[instance] = counts
        return counts

    for instance in sorted(members):
        visit(instance)
    return below


# units

UNIT_GROUPS = (("u_pad_", "pads"), ("IO_", "pads"), ("u_clkmux_", "clock muxes"), ("u_rst_", "reset syncs"))


def named_unit(level, instance):
    head = instance.split(".")[0]
    if "." in instance and head.startswith("u_") or head.startswith(("u_pad_", "u_span_", "IO_")):
        for prefix, group in UNIT_GROUPS:
            if head.startswith(prefix):
                return group
        return head
    if instance.startswith(("FILLER_", "sg13g2_Filler")) or level.power.get(instance, ("",))[0].startswith("sg13g2_Filler"):
        return "unattributed: fillers"
    if instance.startswith("spare_g"):
        return "unattributed: spares"
    if instance.startswith("scan_lockup_") and not instance.startswith("scan_lockup_tie"):
        return "scan lockup latches"
    cell = level.cell(instance)
    if cell is not None and cell.sequential and "$_" in instance:
        return f"{level.name} own registers"
    return None


def attribute_units(level, members, below, clock_of):
    owner = {}
    for instance in level.power:
        unit = named_unit(level, instance)
        if unit is not None:
            owner[instance] = {unit: 1.0}

    # unnamed clock network cells by the units of what they clock
    for instance in members:
        if instance in owner:
            continue
        units = Counter()
        for target, count in below[instance].items():
            unit = named_unit(level, target) or "unattributed"
            units[unit] += count
        if len(units) == 1:
            owner[instance] = {next(iter(units)): 1.0}
        else:
            owner[instance] = {f"clock tree {clock_of.get(instance, 'unknown')} (shared)": 1.0}

    forward = {}
    backward = {}

    def forward_share(instance):
        if instance in owner:
            return owner[instance]
        if instance in forward:
            return forward[instance]
        forward[instance] = {}
        share = Counter()
        weight = 0
        cell = level.cell(instance)
        for out in (cell.outputs() if cell else []):
            net = level.pin_net.get((instance, out))
            for sink, pin in level.sinks.get(net, []) if net else []:
                if sink is None:
                    continue
                part = forward_share(sink)
                if part:
                    weight += 1
                    for unit, fraction in part.items():
                        share[unit] += fraction
        result = {unit: value / weight for unit, value in share.items()} if weight else {}
        forward[instance] = result
        return result

    def backward_share(instance):
        if instance in owner:
            return owner[instance]
        if instance in backward:
            return backward[instance]
        backward[instance] = {}
        share = Counter()
        weight = 0
        cell = level.cell(instance)
        for source in (cell.inputs() if cell else []):
            net = level.pin_net.get((instance, source))
            for driver, pin in level.drivers.get(net, []) if net else []:
                if driver is None:
                    continue
                part = forward_share(driver) or backward_share(driver)
                if part:
                    weight += 1
                    for unit, fraction in part.items():
                        share[unit] += fraction
        result = {unit: value / weight for unit, value in share.items()} if weight else {}
        backward[instance] = result
        return result

    how = {}
    for instance in sorted(level.power):
        if instance in owner:
            how[instance] = "named" if named_unit(level, instance) else "clock sinks"
            continue
        share = forward_share(instance)
        how[instance] = "driven cells"
        if not share:
            share = backward_share(instance)
            how[instance] = "drivers"
        if not share:
            share = {"unattributed: no unit on its nets": 1.0}
            how[instance] = "none"
        owner[instance] = share
    return owner, how


# tables

def fmt(value, digits=4):
    return f"{value:.{digits}f}"


def write_table(path, source, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by checks/power_units.py from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def analyse(level, partition_power=None):
    result = {}
    endpoints, roots, members, any_labels, func_labels, mux_select = trace_clocks(level)
    result.update(endpoints=endpoints, roots=roots, members=members, mux_select=mux_select)

    clock_of = {}
    for instance in members:
        cell = level.cell(instance)
        labels = set()
        for out in cell.outputs():
            labels |= func_labels.get(level.pin_net.get((instance, out)), set())
        if not labels:
            for out in cell.outputs():
                labels |= {f"{label} (test only)" for label in any_labels.get(level.pin_net.get((instance, out)), set())}
        clock_of[instance] = "+".join(sorted(labels)) or "none"
    result["clock_of"] = clock_of

    # kinds
    kind_of = {}
    for instance, row in level.power.items():
        cell = level.cells[row[0]]
        if is_pad(cell.name):
            kind_of[instance] = "pad"
        elif cell.role == "macro":
            kind_of[instance] = "macro"
        elif cell.sequential:
            kind_of[instance] = "sequential"
        elif instance in members:
            kind_of[instance] = "clock"
        else:
            kind_of[instance] = "combinational"
    result["kind_of"] = kind_of

    sums = {kind: [0.0, 0.0, 0.0, 0.0, 0] for kind in KINDS}
    for instance, row in level.power.items():
        entry = sums[kind_of[instance]]
        for column in range(4):
            entry[column] += row[column + 1] * 1e3
        entry[4] += 1
    partitions = [instance for instance, row in level.power.items() if level.cells[row[0]].role == "macro"
                  and row[0] != SRAM_CELL]
    if partitions:
        if partition_power is None:
            raise PowerError(f"{level.label}: partition instances but no partition run")
        for instance in partitions:
            if level.mw(instance) != 0.0:
                raise PowerError(f"{level.label}: partition {instance} has power of its own in the top's table")
            sums["macro"][3] += partition_power
    result["sums"] = sums
    result["partitions"] = partitions
    below = downstream(level, members, endpoints)
    result["below"] = below
    result["owner"], result["how"] = attribute_units(level, members, below, clock_of)
    return result


def check_kinds(level, result, messages):
    figures = level.figures
    sums = result["sums"]
    internal = sum(row[1] for row in level.power.values()) * 1e3
    switching = sum(row[2] for row in level.power.values()) * 1e3
    leakage = sum(row[3] for row in level.power.values()) * 1e3
    total = sum(entry[3] for entry in sums.values())
    pairs = [("pad", sums["pad"][3], "pad_power_mw"), ("macro", sums["macro"][3], "macro_power_mw"),
             ("clock", sums["clock"][3], "clock_power_mw"), ("sequential", sums["sequential"][3], "sequential_power_mw"),
             ("combinational", sums["combinational"][3], "combinational_power_mw"),
             ("internal", internal, "internal_power_mw"), ("switching", switching, "switching_power_mw"),
             ("leakage", leakage, "leakage_power_mw"), ("total", total, "power_mw")]
    rows = []
    failed = []
    for name, mine, key in pairs:
        theirs = figures[key]
        difference = 100.0 * (mine - theirs) / theirs if theirs else (0.0 if mine == 0 else float("inf"))
        verdict = "match" if abs(difference) <= TOLERANCE_PCT else "MISMATCH"
        if verdict != "match":
            failed.append(f"{level.label} {name}: {mine:.4f} mW here, {theirs:.4f} mW in report.json ({difference:+.2f}%)")
        rows.append((name, mine, theirs, difference, verdict))
    messages.extend(failed)
    return rows, (internal, switching, leakage)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    partition = Level(arguments.partition, "partition")
    top = Level(arguments.top, "top")
    partition_power = partition.figures["power_mw"]
    source = arguments.run or f"the sign-off power runs in {arguments.top} and {arguments.partition}"
    os.makedirs(arguments.out, exist_ok=True)

    results = {"partition": analyse(partition), "top": analyse(top, partition_power)}
    levels = {"partition": partition, "top": top}
    failures = []
    summary = []

    # kinds
    rows = []
    for key in ("top", "partition"):
        level, result = levels[key], results[key]
        checks, _ = check_kinds(level, result, failures)
        sums = result["sums"]
        for kind in KINDS:
            internal, switching, leakage, total, count = sums[kind]
            rows.append((level.name, kind, "", count, fmt(internal), fmt(switching), fmt(leakage, 6), fmt(total), "", ""))
            if kind == "macro":
                for instance in sorted(i for i, k in result["kind_of"].items() if k == "macro"):
                    value = partition_power if instance in result["partitions"] else level.mw(instance)
                    origin = "partition run" if instance in result["partitions"] else "this run"
                    rows.append((level.name, "macro", instance, 1, "", "", "", fmt(value), origin, ""))
        for name, mine, theirs, difference, verdict in checks:
            rows.append((level.name, f"check {name}", "", "", "", "", "", fmt(mine, 6), fmt(theirs, 6),
                         f"{difference:+.4f}% {verdict}"))
    write_table(os.path.join(arguments.out, "kinds.csv"), source,
                ("level", "kind", "instance", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                 "signoff_mw_or_source", "difference"), rows)

    # units
    rows = []
    for key in ("top", "partition"):
        level, result = levels[key], results[key]
        table = defaultdict(lambda: defaultdict(float))
        for instance, row in level.power.items():
            kind = result["kind_of"][instance]
            value = row[4] * 1e3
            if instance in result["partitions"]:
                value = partition_power
            for unit, fraction in result["owner"][instance].items():
                entry = table[unit]
                entry[kind] += value * fraction
                entry["cells"] += fraction
                if result["how"][instance] in ("driven cells", "drivers"):
                    entry["attributed"] += fraction
                    entry["attributed_mw"] += value * fraction
        for unit in sorted(table, key=lambda name: -sum(table[name][kind] for kind in KINDS)):
            entry = table[unit]
            total = sum(entry[kind] for kind in KINDS)
            rows.append((level.name, unit, fmt(entry["cells"], 1), fmt(entry["sequential"]), fmt(entry["clock"]),
                         fmt(entry["combinational"]), fmt(entry["macro"]), fmt(entry["pad"]), fmt(total),
                         fmt(entry["attributed"], 1), fmt(entry["attributed_mw"])))
        grand = sum(sum(entry[kind] for kind in KINDS) for entry in table.values())
        reference = level.figures["power_mw"]
        if abs(grand - reference) > TOLERANCE_PCT / 100 * reference:
            failures.append(f"{level.label} units: {grand:.4f} mW over the units, {reference:.4f} mW in report.json")
        result["units"] = table
    attribution_rows = []
    for key in ("top", "partition"):
        level, result = levels[key], results[key]
        groups = defaultdict(lambda: [0, 0.0, Counter()])
        for instance, how in result["how"].items():
            if how == "named":
                continue
            pattern = re.sub(r"\d+", "N", instance.split(".")[0])
            entry = groups[(pattern, how)]
            entry[0] += 1
            entry[1] += level.mw(instance)
            for unit, fraction in result["owner"][instance].items():
                entry[2][unit] += fraction * level.mw(instance)
        for (pattern, how), (count, power, units) in sorted(groups.items(), key=lambda item: -item[1][1]):
            leading = ", ".join(f"{unit} {value:.4f}" for unit, value in units.most_common(3))
            attribution_rows.append((level.name, pattern, how, count, fmt(power), leading))
    write_table(os.path.join(arguments.out, "attribution.csv"), source,
                ("level", "instance_pattern", "attributed_by", "instances", "total_mw", "leading_units_mw"), attribution_rows)

    write_table(os.path.join(arguments.out, "units.csv"), source,
                ("level", "unit", "cells", "sequential_mw", "clock_tree_mw", "combinational_mw", "macro_mw", "pad_mw",
                 "total_mw", "cells_attributed_by_netlist", "attributed_mw"), rows)

    # clocks
    rows = []
    gate_rows = []
    for key in ("top", "partition"):
        level, result = levels[key], results[key]
        clock_of, members = result["clock_of"], result["members"]
        per_clock = defaultdict(lambda: defaultdict(float))
        for instance in members:
            cell = level.cell(instance)
            entry = per_clock[clock_of[instance]]
            if is_pad(cell.name):
                if cell.directions.get("pad") != "input":
                    continue
                entry["pads"] += 1
                entry["pad_mw"] += level.mw(instance)
                continue
            entry["cells"] += 1
            entry["cells_mw"] += level.mw(instance)
            if cell.clock_gate:
                entry["gates"] += 1
                entry["gates_mw"] += level.mw(instance)
            if is_mux(cell):
                entry["muxes"] += 1
        registers_of = defaultdict(set)
        for (instance, pin), net in result["endpoints"].items():
            registers_of[clock_label(result, level, net)].add((instance, pin))
        for clock in sorted(set(per_clock) | set(registers_of)):
            entry = per_clock[clock]
            pins = registers_of.get(clock, set())
            registers = {instance for instance, pin in pins if level.cell(instance).sequential}
            macros = {instance for instance, pin in pins if level.cell(instance).role == "macro"}
            register_mw = sum(level.mw(instance) for instance in registers)
            rows.append((level.name, clock, int(entry["cells"]), fmt(entry["cells_mw"]), int(entry["gates"]),
                         fmt(entry["gates_mw"]), int(entry["muxes"]), int(entry["pads"]), fmt(entry["pad_mw"]),
                         len([p for p in pins if p[0] in registers]), fmt(register_mw),
                         len([p for p in pins if p[0] in macros]), " ".join(sorted(macros)) if len(macros) < 5 else f"{len(macros)} macros"))
        # forwarded clocks at output ports
        for port, direction in sorted(level.netlist.ports.items()):
            if direction != "output":
                continue
            labels = result["clock_of"].get(next((d for d, p in level.drivers.get(port, []) if d), None))
            if labels and labels != "none":
                pad = next(d for d, p in level.drivers[port] if d)
                rows.append((level.name, f"{port} (forwarded {labels})", 0, fmt(0.0), 0, fmt(0.0), 0, 1,
                             fmt(level.mw(pad)), 0, fmt(0.0), 0, pad))
        for instance in sorted(members):
            cell = level.cell(instance)
            if not cell.clock_gate:
                continue
            served = result["below"][instance]
            units = Counter()
            for target in served:
                units[named_unit(level, target) or "unattributed"] += 1
            served_registers = [target for target in served if level.cell(target).sequential]
            tree_mw = sum(level.mw(other) for other in members
                          if other != instance and instance_below(result, other, instance, level))
            gate_rows.append((level.name, instance, clock_of[instance], len(served_registers),
                              " ".join(f"{unit}:{count}" for unit, count in sorted(units.items())),
                              fmt(level.mw(instance), 6), fmt(tree_mw, 6),
                              fmt(sum(level.mw(target) for target in served_registers))))
    write_table(os.path.join(arguments.out, "clocks.csv"), source,
                ("level", "clock", "tree_cells", "tree_mw", "clock_gates", "clock_gates_mw", "clock_muxes", "pads",
                 "pad_mw", "register_clock_pins", "registers_mw", "macro_clock_pins", "macros"), rows)
    write_table(os.path.join(arguments.out, "clock_gates.csv"), source,
                ("level", "clock_gate", "clock", "registers", "units", "gate_mw", "tree_below_mw", "registers_mw"),
                gate_rows)

    # srams
    sram_rows, liberty_rows = sram_tables(levels, results)
    write_table(os.path.join(arguments.out, "sram_power.csv"), source,
                ("level", "instance", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                 "reads_per_core_cycle_equivalent_estimate"), sram_rows)
    write_table(os.path.join(arguments.out, "sram_liberty.csv"), source,
                ("figure", "value", "unit", "liberty", "table"), liberty_rows)

    # pads
    pad_rows, variant_rows, pad_summary = pad_tables(top, results["top"])
    write_table(os.path.join(arguments.out, "pads.csv"), source,
                ("row", "pad", "cell", "role", "transitions_per_us", "internal_mw", "switching_mw", "leakage_mw",
                 "total_mw", "load_cv2f_mw_estimate"), pad_rows)
    write_table(os.path.join(arguments.out, "pad_variants.csv"), source,
                ("cell", "corner", "delay_rise_ns", "delay_fall_ns", "slew_rise_ns", "slew_fall_ns", "margin_ns",
                 "energy_pj_per_transition", "output_internal_mw_estimate", "liberty"), variant_rows)

    summary.extend(summary_lines(levels, results, pad_summary, partition_power))
    summary.extend(f"POWER UNITS FAIL: {failure}" for failure in failures)
    if not failures:
        summary.append(f"POWER UNITS PASS: every kind sum within {TOLERANCE_PCT}% of report.json at both levels")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(f"# generated by checks/power_units.py from {source}\n")
        handle.write("\n".join(summary) + "\n")
    print("\n".join(line for line in summary if not line.startswith("POWER UNITS FAIL")))

    if failures:
        for failure in failures:
            print(f"POWER UNITS FAIL: {failure}", file=sys.stderr)
        raise PowerError(f"{len(failures)} sums differ from sign-off's figures by more than {TOLERANCE_PCT}%")


def clock_label(result, level, net):
    instance = next((d for d, p in level.drivers.get(net, []) if d), None)
    if instance is not None and instance in result["clock_of"]:
        return result["clock_of"][instance]
    driver = level.drivers.get(net, [(None, net)])[0]
    return driver[1] if driver[0] is None else "unknown"


def instance_below(result, other, gate, level):
    below = result.setdefault("gate_trees", {})
    if gate not in below:
        tree = set()
        stack = [gate]
        while stack:
            current = stack.pop()
            for out in level.cell(current).outputs():
                net = level.pin_net.get((current, out))
                for sink, pin in level.sinks.get(net, []) if net else []:
                    if sink in result["members"] and sink not in tree:
                        tree.add(sink)
                        stack.append(sink)
        below[gate] = tree
    return other in below[gate]


def sram_tables(levels, results):
    rows = []
    core_hz = 1e3 / levels["top"].figures.get("period_core_clk_ns", levels["top"].figures.get("period_ns"))
    liberty_rows = []
    sram_libraries = set()
    for key in ("top", "partition"):
        level = levels[key]
        for instance, row in sorted(level.power.items()):
            if row[0] != SRAM_CELL:
                continue
            sram_libraries.add(level.cells[SRAM_CELL].source)
            rows.append([level.name, instance, fmt(row[1] * 1e3, 6), fmt(row[2] * 1e3, 6), fmt(row[3] * 1e3, 6),
                         fmt(row[4] * 1e3, 6)])

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                       f"{SRAM_CELL}_typ_1p20V_25C.lib")
    library = parse_liberty(kit)
    cell = next((group for group in library.children("cell") if group.args[0] == SRAM_CELL), None)
    if cell is None:
        raise PowerError(f"{kit}: no cell {SRAM_CELL}")
    energy_unit = "pJ"
    clock = next(group for group in cell.children("pin") if group.args[0] == "A_CLK")
    by_when = {}
    for power in clock.children("internal_power"):
        when = power.attrs.get("when", "").replace(" ", "")
        rise = table_values(power.children("rise_power")[0])[0][0]
        fall = table_values(power.children("fall_power")[0])[0][0]
        by_when[when] = rise + fall
    wanted = (("read energy per access", "A_MEN&!A_WEN&A_REN"), ("write energy per access", "A_MEN&A_WEN&!A_REN"),
              ("read and write energy per access", "A_MEN&A_WEN&A_REN"),
              ("clock with the macro disabled", "!A_MEN&!A_WEN&!A_REN"),
              ("clock enabled without access", "A_MEN&!A_WEN&!A_REN"),
              ("clock disabled with write strobe", "!A_MEN&A_WEN&!A_REN"),
              ("clock disabled with read strobe", "!A_MEN&!A_WEN&A_REN"))
    for figure, when in wanted:
        if when not in by_when:
            raise PowerError(f"{kit}: no A_CLK internal_power when {when}")
        liberty_rows.append((figure, fmt(by_when[when]), energy_unit, os.path.basename(kit),
                             f"cell {SRAM_CELL} pin A_CLK internal_power when \"{when}\" rise_power + fall_power"))
    for name in ("A_MEN",):
        pin = next(group for group in cell.children("pin") if group.args[0] == name)
        power = pin.children("internal_power")[0]
        energy = table_values(power.children("rise_power")[0])[0][0] + table_values(power.children("fall_power")[0])[0][0]
        liberty_rows.append((f"{name} toggle pair", fmt(energy), energy_unit, os.path.basename(kit),
                             f"cell {SRAM_CELL} pin {name} internal_power rise_power + fall_power"))
    for bus in ("A_ADDR", "A_DIN", "A_BM"):
        group = next(group for group in cell.children("bus") if group.args[0] == bus)
        member = next(pin for pin in group.children("pin") if pin.children("internal_power"))
        for power in member.children("internal_power"):
            when = power.attrs.get("when", "")
            energy = table_values(power.children("rise_power")[0])[0][0] + table_values(power.children("fall_power")[0])[0][0]
            liberty_rows.append((f"{bus} bit toggle pair, when {when}", fmt(energy), energy_unit, os.path.basename(kit),
                                 f"cell {SRAM_CELL} pin {member.args[0]} internal_power when \"{when}\""))
    leakage = float(cell.attrs["cell_leakage_power"])
    unit = library.attrs.get("leakage_power_unit", "")
    liberty_rows.append(("leakage", fmt(leakage), unit, os.path.basename(kit), f"cell {SRAM_CELL} cell_leakage_power"))

    # the run's copy against the kit's
    for path in sorted(sram_libraries):
        copy = parse_liberty(path)
        copy_cell = next(group for group in copy.children("cell") if group.args[0] == SRAM_CELL)
        copy_clock = next(group for group in copy_cell.children("pin") if group.args[0] == "A_CLK")
        same = [table_values(a.children("rise_power")[0]) == table_values(b.children("rise_power")[0])
                for a, b in zip(copy_clock.children("internal_power"), clock.children("internal_power"))]
        same.append(copy_cell.attrs.get("cell_leakage_power") == cell.attrs.get("cell_leakage_power"))
        liberty_rows.append(("run's SRAM Liberty equals the kit's in A_CLK power and leakage", "yes" if all(same) else "NO",
                             "", os.path.join(*path.split(os.sep)[-3:]), ""))
        if not all(same):
            raise PowerError(f"{path}: SRAM power tables differ from the kit's {kit}")

    read_energy = by_when["A_MEN&!A_WEN&A_REN"] * 1e-12
    for row in rows:
        dynamic = float(row[2]) * 1e-3
        row.append(fmt(dynamic / (read_energy * core_hz * 1e6), 5))
    liberty_rows.append(("one read per core cycle", fmt(read_energy * core_hz * 1e6 * 1e3), "mW",
                         os.path.basename(kit), f"read energy times {core_hz:.2f} MHz"))
    return rows, liberty_rows


def pad_tables(top, result):
    io_path = next(path for path, role in top.liberty_paths if "sg13g2_io" in os.path.basename(path))
    io_library = top.libraries[io_path]
    voltages = {}
    with open(io_path) as handle:
        for match in re.finditer(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)", handle.read()):
            voltages[match.group(1)] = float(match.group(2))
    if "iovdd" not in voltages:
        raise PowerError(f"{io_path}: no iovdd voltage")
    iovdd = voltages["iovdd"]

    rows = []
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    outputs = []
    for instance, row in sorted(top.power.items()):
        if not is_pad(row[0]):
            continue
        cell = top.cells[row[0]]
        if "pad" not in cell.directions:
            kind = "supply"
        elif cell.directions["pad"] == "input":
            kind = "input"
        else:
            kind = "output " + row[0].replace("sg13g2_IOPad", "")
        role = "supply"
        rate = 0.0
        load = 0.0
        if kind != "supply":
            clock = result["clock_of"].get(instance)
            role = f"clock ({clock})" if clock and clock != "none" else "data"
            pin = f"{instance}.pad"
            if pin not in top.activity:
                raise PowerError(f"top: no activity for {pin}")
            rate = top.activity[pin][0]
            if kind.startswith("output"):
                load = 0.5 * BOARD_LOAD_PF * 1e-12 * iovdd ** 2 * rate * 1e3
                outputs.append((instance, rate))
        entry = kinds[kind]
        entry[0] += 1
        for column in range(4):
            entry[column + 1] += row[column + 1] * 1e3
        entry[5] += load
        rows.append(["pad", instance, row[0], role, fmt(rate / 1e6, 3), fmt(row[1] * 1e3), fmt(row[2] * 1e3),
                     fmt(row[3] * 1e3, 6), fmt(row[4] * 1e3), fmt(load)])
    kind_rows = [["kind", f"{count} pads", kind, "", "", fmt(internal), fmt(switching), fmt(leakage, 6), fmt(total),
                  fmt(load)] for kind, (count, internal, switching, leakage, total, load) in sorted(kinds.items())]
    rows = kind_rows + [row for row in rows if "Out" in row[2]] + [row for row in rows if "Out" not in row[2]]

    # drive strength variants from the kit
    lib_dir = os.path.dirname(io_path)
    corners = {"slow": os.path.join(lib_dir, "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
               "typ": os.path.join(lib_dir, "sg13g2_io_typ_1p2V_3p3V_25C.lib")}
    parsed = {corner: parse_liberty(path) for corner, path in corners.items()}
    variant_rows = []
    estimates = {}
    for variant in PAD_VARIANTS:
        for corner in ("slow", "typ"):
            cell = next((group for group in parsed[corner].children("cell") if group.args[0] == variant), None)
            if cell is None:
                raise PowerError(f"{corners[corner]}: no cell {variant}")
            pad = next(group for group in cell.children("pin") if group.args[0] == "pad")
            timing = [group for group in pad.children("timing") if group.attrs.get("related_pin") == "c2p"]
            if len(timing) != 1:
                raise PowerError(f"{corners[corner]}: {variant} has no single c2p to pad arc")
            arc = timing[0]
            values = [lookup(arc.children(table)[0], PAD_INPUT_SLEW_NS, BOARD_LOAD_PF)
                      for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")]
            energy = 0.0
            for power in pad.children("internal_power"):
                if power.attrs.get("related_pin") != "c2p":
                    continue
                energy += 0.5 * (lookup(power.children("rise_power")[0], PAD_INPUT_SLEW_NS, BOARD_LOAD_PF)
                                 + lookup(power.children("fall_power")[0], PAD_INPUT_SLEW_NS, BOARD_LOAD_PF))
            internal = sum(energy * 1e-12 * rate for instance, rate in outputs) * 1e3
            estimates.setdefault(variant, {})
            if corner == "typ":
                estimates[variant]["internal"] = internal
            variant_rows.append((variant, corner, fmt(values[0], 3), fmt(values[1], 3), fmt(values[2], 3),
                                 fmt(values[3], 3), fmt(OUTPUT_BUDGET_NS - max(values[:2]), 3), fmt(energy, 3),
                                 fmt(internal, 3) if corner == "typ" else "",
                                 f"{os.path.basename(corners[corner])} cell {variant} pin pad, c2p arc and internal_power at "
                                 f"{PAD_INPUT_SLEW_NS} ns input slew and {BOARD_LOAD_PF} pF"))
            if corner == "slow":
                estimates[variant]["slow_delay"] = max(values[:2])
    summary = {"kinds": kinds, "iovdd": iovdd, "estimates": estimates, "outputs": outputs}
    return rows, variant_rows, summary


def summary_lines(levels, results, pads, partition_power):
    lines = []
    for key in ("top", "partition"):
        level, result = levels[key], results[key]
        sums = result["sums"]
        lines.append(f"{level.name}: {level.figures['power_mw']:.2f} mW at the workload ({level.figures['workload_ns']:.0f} ns)")
        lines.append("  " + ", ".join(f"{kind} {sums[kind][3]:.3f}" for kind in KINDS) + " mW")
        roots = ", ".join(sorted(result["roots"]))
        lines.append(f"  clock roots traced from the register clock pins: {roots}")
        held = ", ".join(f"{mux} {'A0' if value else 'both inputs'}" for mux, value in sorted(result["mux_select"].items()))
        if held:
            lines.append(f"  clock muxes, input passed in the functional mode: {held}")
        table = result["units"]
        ranked = sorted(table, key=lambda name: -sum(table[name][kind] for kind in KINDS))
        lines.append("  largest units: " + ", ".join(
            f"{unit} {sum(table[unit][kind] for kind in KINDS):.3f}" for unit in ranked[:8]) + " mW")
        gates = defaultdict(lambda: [0, 0, 0.0])
        for instance in result["members"]:
            if not level.cell(instance).clock_gate:
                continue
            served = [target for target in result["below"][instance] if level.cell(target).sequential]
            units = Counter(named_unit(level, target) or "unattributed" for target in served)
            unit = units.most_common(1)[0][0] if units else "none"
            gates[unit][0] += 1
            gates[unit][1] += len(served)
            gates[unit][2] += level.mw(instance)
        if gates:
            lines.append("  clock gates by the unit they serve (gates, registers, gate mW): " + ", ".join(
                f"{unit} {count} {registers} {power:.4f}" for unit, (count, registers, power) in sorted(gates.items())))
    kinds = pads["kinds"]
    output_keys = [key for key in kinds if key.startswith("output")]
    switching = sum(kinds[key][2] for key in output_keys)
    internal = sum(kinds[key][1] for key in output_keys)
    load = sum(kinds[key][5] for key in output_keys)
    lines.append(f"output pads: {sum(kinds[key][0] for key in output_keys)} pads, internal {internal:.3f} mW, "
                 f"switching {switching:.3f} mW, estimate of the 10 pF board load's own CV2f at {pads['iovdd']} V {load:.3f} mW")
    for variant, estimate in sorted(pads["estimates"].items()):
        lines.append(f"  {variant}: slow corner delay {estimate['slow_delay']:.3f} ns against {OUTPUT_BUDGET_NS} ns, "
                     f"estimated internal power at the run's toggles {estimate['internal']:.3f} mW")
    return lines


def run(status):
    try:
        main()
        status.append(0)
    except PowerError as error:
        print(f"POWER UNITS FAIL: {error}", file=sys.stderr)
        status.append(1)


if __name__ == "__main__":
    # The unit shares recurse along the logic depth, which a default thread stack does not hold.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    thread = threading.Thread(target=run, args=(status,))
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 2)
