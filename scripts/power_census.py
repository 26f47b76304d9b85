#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
MATCH_TOLERANCE = 1e-3

CONNECTED = re.compile(r"(_\d+_(_\d+)?|(rebuffer|load_slew|hold|hold_input|port_buffer|axi_clk_delay|max_length|remap|wire"
                       r"|scan_lockup_)\d+|clkbuf_\w+)$")
PHYSICAL = re.compile(r"(FILLER|TAP_|PHY_EDGE_|spare_)")
NOT_IN_NETLIST = re.compile(r"(FILLER|TAP_|PHY_EDGE_)")
HOLD_AND_PORT = re.compile(r"(hold|hold_input|port_buffer)\d+$")
SCAN_PINS = {"SE", "SI"}

GROUPS = ["clock tree cells", "register clock pins", "register data", "combinational logic",
          "hold-repair and port buffers", "spare and physical cells"]
GROUP_LABELS = ["clock tree", "reg clock", "reg data", "logic", "hold/port", "spare/phys"]

TILE = {
    "units": ["input stage", "term registers", "accumulators", "snapshots", "slice control copies", "drain",
              "clock tree", "spare and physical cells"],
    "rules": [
        ("input stage", r"pin_\w+(\[\d+\])?$"),
        ("term registers", r"slice_array\[\d+\]\.u_slice\.(u_sum\d+|lag_sum\[\d+\]\.u_sum)\.term\[\d+\]$"),
        ("term registers", r"slice_array\[\d+\]\.u_slice\.u_term_gate\.u_cell$"),
        ("accumulators", r"slice_array\[\d+\]\.u_slice\.(u_sum\d+|lag_sum\[\d+\]\.u_sum)\.accumulator\[\d+\]$"),
        ("accumulators", r"slice_array\[\d+\]\.u_slice\.(u_sum\d+|lag_sum\[\d+\]\.u_sum)\.u_upper_gate\.u_cell$"),
        ("accumulators", r"slice_array\[\d+\]\.u_slice\.u_accumulator_gate\.u_cell$"),
        ("snapshots", r"slice_array\[\d+\]\.u_slice\.(u_sum\d+|lag_sum\[\d+\]\.u_sum)\.snapshot\[\d+\]$"),
        ("snapshots", r"slice_array\[\d+\]\.u_slice\.u_snapshot_gate\.u_cell$"),
        ("slice control copies", r"slice_array\[\d+\]\.u_slice\.slice_(valid|restart|close)$"),
        ("drain", r"drain_sum\[\d+\]$"),
    ],
    "inputs": [(r"beat_|drain_|scan_", "input stage"), (r"clk$", "clock tree")],
    "outputs": [(r"drain_sum|scan_out", "drain")],
    "macros": [],
}

TOP = {
    "units": ["feeder", "spine and drain", "pass-through", "sequencer", "registers", "capture", "clock tree",
              "spare and physical cells"],
    "rules": [
        ("feeder", r"u_feeder\."),
        ("spine and drain", r"(spine|return_stage)\[\d+\]\."),
        ("spine and drain", r"(select[12]_(enable|select)|drain_sum)\[\d+\]$"),
        ("spine and drain", r"(stage[12]_capture|close1|window_close)$"),
        ("spine and drain", r"close1_\w+(\[\d+\])?$"),
        ("spine and drain", r"(u_merge_gate|u_close_info_gate)\.u_cell$"),
        ("spine and drain", r"(u_drain|u_result_bank)\."),
        ("spine and drain", r"u_bank\d+\.(?!u_macro$)"),
        ("pass-through", r"u_pass\."),
        ("sequencer", r"u_lms\."),
        ("registers", r"(u_regs|u_axi|u_core_reset_sync|u_axi_reset_sync)\."),
        ("registers", r"(core_reset|core_reset_ahead|bad_decision)$"),
        ("registers", r"(beat_count|window_count)\[\d+\]$"),
        ("capture", r"u_capture\."),
        ("capture", r"u_capture\d+\.(?!u_macro$)"),
        ("macros", r"u_(bank|capture)\d+\.u_macro$"),
        ("tiles", r"u_tile\d+$"),
    ],
    "inputs": [(r"obs_", "feeder"), (r"pass_in", "pass-through"),
               (r"s_axi_|rst_n|axi_rst_n|scan_", "registers"), (r"(axi_)?clk$", "clock tree")],
    "outputs": [(r"pass_out", "pass-through"), (r"trim_", "sequencer"), (r"s_axi_|irq|scan_out", "registers")],
    "macros": [(r"u_bank\d+\.u_macro$", "spine and drain"), (r"u_capture\d+\.u_macro$", "capture"),
               (r"u_tile\d+$", "spine and drain")],
}


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# sign-off's power script

def read_power_script(path):
    text = open(need(path)).read()
    settings = {}
    for key in ["here", "odb", "spef", "annotate"]:
        found = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not found:
            fail(f"{path}: no ::so::{key}")
        settings[key] = found.group(1)
    found = re.search(r"^set ::so::libs \[list ((\"[^\"]+\" ?)+)\]$", text, re.M)
    if not found:
        fail(f"{path}: no ::so::libs list")
    settings["libs"] = re.findall(r'"([^"]+)"', found.group(1))
    settings["sdc"] = []
    for line in re.findall(r"^\s*source (\S+)\s*$", text, re.M):
        if line == "$::so::annotate":
            continue
        if "$" in line:
            fail(f"{path}: cannot follow 'source {line}'")
        settings["sdc"].append(os.path.join(settings["here"], line))
    if "source $::so::annotate" not in text:
        fail(f"{path}: the activity is not sourced")
    for file in settings["libs"] + settings["sdc"] + [settings["odb"], settings["annotate"]]:
        need(file)
    if settings["spef"]:
        need(settings["spef"])
    return settings


def spef_divider(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            if line.startswith("*DIVIDER"):
                return line.split()[1]
            if number > 100:
                break
    fail(f"{path}: no *DIVIDER in its header")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def kind(self):
        if self.gate:
            return "gate"
        if self.macro:
            return "macro"
        if self.sequential:
            return "register"
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "logic"


GROUP_LINE = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE_LINE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as liberty:
            for line in liberty:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = GROUP_LINE.match(line)
                if group:
                    kind, name = group.group(1), group.group(2)
                    if kind == "cell":
                        cell = Cell(name) if name in wanted else None
                        stack.append(("cell", cell))
                    elif stack and stack[-1][0] == "cell" and stack[-1][1] is not None:
                        cell = stack[-1][1]
                        if kind in ("pin", "bus"):
                            stack.append(("pin", (cell, name)))
                        else:
                            if kind in ("ff", "latch"):
                                cell.sequential = True
                            elif kind == "memory":
                                cell.macro = True
                            stack.append((kind, None))
                    elif stack and stack[-1][0] == "pin" and kind == "pin":
                        stack.append(("pin", (stack[-1][1][0], name)))
                    else:
                        stack.append(("other", None))
                    line = line[group.end():]
                attribute = ATTRIBUTE_LINE.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, payload = stack[-1]
                    if kind == "cell" and payload is not None:
                        if key == "clock_gating_integrated_cell":
                            payload.gate = True
                        elif key == "is_macro_cell" and value == "true":
                            payload.macro = True
                    elif kind == "pin":
                        cell, pin = payload
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                        elif key == "function":
                            cell.functions[pin] = value
                for _ in range(line.count("{")):
                    stack.append(("other", None))
                for _ in range(line.count("}")):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    kind, payload = stack.pop()
                    if kind == "cell" and payload is not None:
                        cells.setdefault(payload.name, payload)
        if stack:
            fail(f"{path}: unbalanced braces at its end")
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), start=1):
        for found in TOKEN.finditer(line):
            escaped, name, constant, integer, mark = found.groups()
            if escaped is not None:
                tokens.append(("name", escaped, number))
            elif name is not None:
                tokens.append(("name", name, number))
            elif constant is not None:
                tokens.append(("constant", constant, number))
            elif integer is not None:
                tokens.append(("integer", integer, number))
            else:
                tokens.append(("mark", mark, number))
    return tokens


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.cells = []
        self.connections = []
        self.aliases = []


def read_netlist(path):
    tokens = tokenize(path)
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "", 0)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            fail(f"{path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def bits(name):
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            nets = []
            while True:
                nets.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return nets
        if token[0] == "constant":
            take()
            return [None]
        if token[0] != "name":
            fail(f"{path}:{token[2]}: cannot read '{token[1]}' as a net")
        name = take()[1]
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = 1 if high >= low else -1
                return [f"{name}[{index}]" for index in range(high, low - step, -step)]
            take("]")
            return [f"{name}[{high}]"]
        return bits(name)

    def declaration(kind):
        take(kind)
        span = None
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            span = (high, low)
        while True:
            name = take()[1]
            if span is not None:
                netlist.buses[name] = span
            if kind in ("input", "output", "inout"):
                for bit in bits(name):
                    netlist.ports[bit] = kind
            if peek()[1] == ",":
                take(",")
                continue
            take(";")
            return

    take("module")
    netlist.module = take()[1]
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    while True:
        token = peek()
        if token[0] == "end":
            fail(f"{path}: no endmodule")
        word = token[1]
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "inout", "wire"):
            declaration(word)
        elif word == "assign":
            take("assign")
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"{path}:{token[2]}: an assign of {len(right)} bits to {len(left)}")
            netlist.aliases.extend(zip(left, right))
        elif token[0] == "name" and peek(1)[0] == "name" and peek(2)[1] == "(":
            cell = take()[1]
            name = take()[1]
            take("(")
            pins = []
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                nets = expression() if peek()[1] != ")" else []
                take(")")
                pins.append((pin, nets))
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append(name)
            netlist.cells.append(cell)
            netlist.connections.append(pins)
        else:
            fail(f"{path}:{token[2]}: cannot read the statement at '{word}'")
    if peek()[0] != "end":
        fail(f"{path}:{peek()[2]}: text after endmodule")
    return netlist


# nets and pins as integer tables, with the nets of each assign merged
class Graph:
    def __init__(self, netlist, cells):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        self.names = netlist.instances
        self.index = {name: number for number, name in enumerate(self.names)}
        if len(self.index) != len(self.names):
            fail("the netlist names an instance twice")
        self.cell = [cells[name] for name in netlist.cells]
        self.kind = [cell.kind() for cell in self.cell]
        net_numbers = {}

        def number(net):
            net = find(net)
            if net not in net_numbers:
                net_numbers[net] = len(net_numbers)
                self.drivers.append([])
                self.loads.append([])
                self.net_names.append(net)
            return net_numbers[net]

        self.drivers, self.loads, self.net_names = [], [], []
        self.outputs = [[] for _ in self.names]
        self.inputs = [[] for _ in self.names]
        self.clock_inputs = [[] for _ in self.names]
        for instance, pins in enumerate(netlist.connections):
            cell = self.cell[instance]
            for pin, nets in pins:
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"{self.names[instance]}: {cell.name} has no pin {pin}")
                for net in nets:
                    if net is None:
                        continue
                    net_number = number(net)
                    if direction in ("output", "inout"):
                        self.drivers[net_number].append((instance, pin))
                        self.outputs[instance].append((pin, net_number))
                    if direction in ("input", "inout"):
                        self.loads[net_number].append((instance, pin))
                        self.inputs[instance].append((pin, net_number))
                        if pin in cell.clocks:
                            self.clock_inputs[instance].append((pin, net_number))
        self.input_ports = {}
        self.output_ports = {}
        for port, direction in netlist.ports.items():
            net_number = number(port)
            if direction == "input":
                self.input_ports[net_number] = port
            else:
                self.output_ports.setdefault(net_number, []).append(port)


# power tables

def read_table(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline()
        if header.rstrip("\n").split("\t") != TABLE_COLUMNS:
            fail(f"{path}: the header is not {' '.join(TABLE_COLUMNS)}")
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, {len(TABLE_COLUMNS)} expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the figures")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                fail(f"{path}:{number}: the total is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as script:
        lines = script.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    tail = next((number for number, line in enumerate(lines) if line.startswith("foreach ")), None)
    if tail is None:
        fail(f"{path}: no loop that applies the activities")
    for number, line in enumerate(lines[:tail], start=1):
        found = ACTIVITY_LINE.match(line)
        if not found:
            fail(f"{path}:{number}: cannot read the line")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        try:
            activity[name] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot read the activity")
    return activity


# units

def match_units(level, names, used_spares):
    rules = [(unit, re.compile(pattern)) for unit, pattern in level["rules"]]
    units = {}
    for name in names:
        if CONNECTED.match(name) or name in used_spares:
            continue
        if PHYSICAL.match(name):
            units[name] = "spare and physical cells"
            continue
        stem = re.sub(r"\$\w+$", "", name)
        found = {unit for unit, pattern in rules if pattern.match(stem)}
        if len(found) != 1:
            fail(f"{name} matches {'no unit' if not found else 'the units ' + ', '.join(sorted(found))}")
        units[name] = found.pop()
    return units


def port_unit(level, port, side):
    for pattern, unit in level[side]:
        if re.match(pattern, port):
            return unit
    fail(f"the {side[:-1]} port {port} belongs to no unit")


def endpoint_unit(level, graph, units, instance):
    name = graph.names[instance]
    if graph.kind[instance] == "macro":
        for pattern, unit in level["macros"]:
            if re.match(pattern, name):
                return unit
        fail(f"the macro {name} belongs to no unit")
    return units.get(name)


def nearest_unit(level, graph, units, order, start, forward, scan=False):
    seen = {start}
    frontier = [start]
    ports = Counter()
    while frontier:
        found = Counter()
        following = []
        for instance in frontier:
            nets = graph.outputs[instance] if forward else graph.inputs[instance]
            for _, net in nets:
                neighbours = graph.loads[net] if forward else graph.drivers[net]
                for neighbour, pin in neighbours:
                    sequential = graph.kind[neighbour] in ("register", "gate", "macro")
                    if neighbour in seen or (forward and not scan and sequential and pin in SCAN_PINS):
                        continue
                    seen.add(neighbour)
                    unit = endpoint_unit(level, graph, units, neighbour) if sequential else None
                    if unit is not None:
                        found[unit] += 1
                    else:
                        following.append(neighbour)
                if forward:
                    for port in graph.output_ports.get(net, []):
                        ports[port_unit(level, port, "outputs")] += 1
                elif net in graph.input_ports:
                    ports[port_unit(level, graph.input_ports[net], "inputs")] += 1
        if found:
            return max(found, key=lambda unit: (found[unit], -order.index(unit)))
        frontier = following
    if ports:
        return max(ports, key=lambda unit: (ports[unit], -order.index(unit)))
    return None


# cells on clock paths, and the port at the root of each clock net
def clock_tree(graph):
    on_tree = set()
    roots = {}

    def root(net):
        path = []
        while net not in roots:
            path.append(net)
            drivers = graph.drivers[net]
            if net in graph.input_ports:
                found = graph.input_ports[net]
                break
            if len(drivers) != 1:
                found = None
                break
            driver, pin = drivers[0]
            kind = graph.kind[driver]
            if kind in ("buffer", "inverter"):
                on_tree.add(driver)
                net = graph.inputs[driver][0][1]
            elif kind == "gate":
                on_tree.add(driver)
                net = graph.clock_inputs[driver][0][1]
            else:
                found = None
                break
        else:
            found = roots[net]
        for step in path:
            roots[step] = found
        return found

    for instance, clocks in enumerate(graph.clock_inputs):
        if graph.kind[instance] == "gate":
            on_tree.add(instance)
        for _, net in clocks:
            root(net)
    return on_tree, roots


# registers, gates and macros whose clock pins the net reaches through buffers and inverters
def clock_sinks(graph, on_tree, start_net):
    sinks = []
    pending = [start_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in graph.loads[net]:
            kind = graph.kind[load]
            if kind in ("buffer", "inverter") and load in on_tree:
                pending.extend(output for _, output in graph.outputs[load])
            elif pin in graph.cell[load].clocks:
                sinks.append(load)
    return sinks


# spare cells that a metal change has wired into the logic
def used_spares(graph):
    used = set()
    for instance, name in enumerate(graph.names):
        if not name.startswith("spare_"):
            continue
        for _, net in graph.inputs[instance] + graph.outputs[instance]:
            neighbours = graph.drivers[net] + graph.loads[net]
            if net in graph.input_ports or net in graph.output_ports or \
                    any(not graph.names[other].startswith("spare_") for other, _ in neighbours):
                used.add(name)
    return used


def assign_units(level, graph, table_names):
    order = level["units"]
    units = match_units(level, table_names, used_spares(graph))
    on_tree, roots = clock_tree(graph)
    rules = [(unit, re.compile(pattern)) for unit, pattern in level["rules"]]
    for instance, name in enumerate(graph.names):
        if name in units or instance in on_tree:
            continue
        unit = nearest_unit(level, graph, units, order, instance, True) \
            or nearest_unit(level, graph, units, order, instance, True, scan=True) \
            or nearest_unit(level, graph, units, order, instance, False)
        if unit is None:
            fail(f"{name} reaches no register, macro or port")
        units[name] = unit
    for instance in sorted(on_tree):
        name = graph.names[instance]
        if name in units:
            continue
        found = set()
        for _, net in graph.outputs[instance]:
            for sink in clock_sinks(graph, on_tree, net):
                sink_name = graph.names[sink]
                if any(pattern.match(sink_name) for unit, pattern in rules if unit == "tiles"):
                    found.add("clock tree")
                else:
                    found.add(endpoint_unit(level, graph, units, sink) or units.get(sink_name))
        units[name] = found.pop() if len(found) == 1 and None not in found else "clock tree"
    return units, on_tree, roots


# the register split in the tool

def run_split(settings, graph, registers, work, threads, keep):
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "split.tsv")
    sources = settings["libs"] + settings["sdc"] + [settings["odb"], settings["annotate"],
                                                    os.path.join(settings["here"], "instances.tsv")]
    if settings["spef"]:
        sources.append(settings["spef"])
    listing = os.path.join(work, "registers.tsv")
    text = "".join(f"{graph.names[instance]}\t{' '.join(sorted(graph.cell[instance].clocks))}\n"
                   for instance in registers)
    if keep and os.path.isfile(result) and os.path.isfile(listing) and open(listing).read() == text \
            and all(os.path.getmtime(result) > os.path.getmtime(source) for source in sources):
        return result
    with open(listing, "w") as file:
        file.write(text)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_census.tcl")
    environment = dict(os.environ,
                       CENSUS_LIBS=" ".join("{" + lib + "}" for lib in settings["libs"]),
                       CENSUS_ODB=settings["odb"], CENSUS_SPEF=settings["spef"],
                       CENSUS_DIVIDER=spef_divider(settings["spef"]) if settings["spef"] else "/",
                       CENSUS_SDC=" ".join("{" + sdc + "}" for sdc in settings["sdc"]),
                       CENSUS_ACTIVITY=settings["annotate"], CENSUS_REGISTERS=listing,
                       CENSUS_TABLE=result + ".part")
    log_path = os.path.join(work, "power_census.log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads), script],
                                  cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=3 * 3600)
        except FileNotFoundError:
            fail("openroad is not installed")
        except subprocess.TimeoutExpired:
            fail(f"the register split ran out of time, see {log_path}")
    if done.returncode != 0 or not os.path.isfile(result + ".part"):
        fail(f"the register split failed with code {done.returncode}, see {log_path}")
    os.replace(result + ".part", result)
    print(f"register split: {len(registers)} registers in {time.time() - started:.0f} s", file=sys.stderr)
    return result


def read_split(path):
    asis, clock = {}, {}
    finished = None
    with open(need(path)) as table:
        for number, line in enumerate(table, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "done" and len(fields) == 3:
                finished = (int(fields[1]), int(fields[2]))
                continue
            if len(fields) != 6 or fields[0] not in ("asis", "clock") or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot read the line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the figures")
            (asis if fields[0] == "asis" else clock)[fields[1]] = values
    if finished != (len(asis), len(clock)):
        fail(f"{path}: the table is incomplete")
    return asis, clock


def check_split(table, asis):
    if set(asis) != set(table):
        missing = sorted(set(table) ^ set(asis))
        fail(f"the split and sign-off's table list different instances, e.g. {missing[0]}")
    worst = (0.0, None)
    for name, (_, values) in table.items():
        mine = asis[name][3]
        deviation = abs(mine - values[3]) / max(abs(values[3]), 1e-12)
        if abs(mine - values[3]) > 1e-15 and deviation > worst[0]:
            worst = (deviation, name)
    whole = sum(values[3] for _, values in table.values())
    mine = sum(values[3] for values in asis.values())
    whole_deviation = abs(mine - whole) / whole
    if worst[0] > MATCH_TOLERANCE or whole_deviation > MATCH_TOLERANCE:
        fail(f"the recomputed power misses sign-off's by {100 * max(worst[0], whole_deviation):.3f}% "
             f"({worst[1] or 'in total'})")
    return {"worst_instance_deviation": worst[0], "worst_instance": worst[1], "total_deviation": whole_deviation}


# census

def gate_pattern(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(?<=[a-z_])\d+(?=\.|$)", "*", name)
    return re.sub(r"\.u_cell$", "", name)


def census(out, level_name, threads, keep, tile_mw_given=None):
    level = TILE if level_name == "tile" else TOP
    power = os.path.join(out, "power")
    settings = read_power_script(os.path.join(power, "power.tcl"))
    table = read_table(os.path.join(power, "instances.tsv"))
    report = json.load(open(need(os.path.join(out, "report.json"))))
    activity = read_activity(settings["annotate"])
    netlist = read_netlist(os.path.join(out, "layout", "final.v"))
    cells = read_liberty(settings["libs"], set(netlist.cells))
    graph = Graph(netlist, cells)

    listed = set(graph.names)
    for name in table:
        if name not in listed and not NOT_IN_NETLIST.match(name):
            fail(f"{name} is in the power table and not in the netlist")
    for name in graph.names:
        if name not in table:
            fail(f"{name} is in the netlist and not in the power table")

    units, on_tree, roots = assign_units(level, graph, table)
    order = level["units"]
    separate = ["macros", "tiles"] if level_name == "top" else []
    for name, unit in units.items():
        if unit not in order + separate:
            fail(f"{name} landed in the unknown unit {unit}")

    registers = [instance for instance, kind in enumerate(graph.kind)
                 if kind == "register" and units[graph.names[instance]] != "spare and physical cells"]
    split_path = run_split(settings, graph, registers, os.path.join(out, "census"), threads, keep)
    asis, clock = read_split(split_path)
    check = check_split(table, asis)
    if set(clock) != {graph.names[instance] for instance in registers}:
        fail("the split's registers are not the census's registers")

    def zero():
        return {component: 0.0 for component in COMPONENTS}

    by_unit = {unit: dict(zero(), cells=0, registers=0) for unit in order + separate}
    by_group = {group: dict(zero(), cells=0) for group in GROUPS}
    matrix = {unit: {group: 0.0 for group in GROUPS} for unit in order}
    separate_rows = []
    register_names = set(clock)
    for name, (cell, values) in table.items():
        unit = units[name]
        entry = by_unit[unit]
        entry["cells"] += 1
        for component, value in zip(COMPONENTS, values):
            entry[component] += value
        if unit in separate:
            separate_rows.append((name, cell, unit, values))
            continue
        instance = graph.index.get(name)
        if unit == "spare and physical cells":
            parts = {"spare and physical cells": values}
        elif instance is not None and instance in on_tree:
            parts = {"clock tree cells": values}
        elif name in register_names:
            entry["registers"] += 1
            clock_part = clock[name]
            parts = {"register clock pins": clock_part,
                     "register data": [whole - part for whole, part in zip(values, clock_part)]}
        elif HOLD_AND_PORT.match(name):
            parts = {"hold-repair and port buffers": values}
        else:
            parts = {"combinational logic": values}
        for group, part in parts.items():
            by_group[group]["cells"] += 1
            for component, value in zip(COMPONENTS, part):
                by_group[group][component] += value
            matrix[unit][group] += part[3]

    logic_total = sum(by_unit[unit]["total"] for unit in order)
    group_total = sum(entry["total"] for entry in by_group.values())
    if abs(logic_total - group_total) > 1e-9 * max(logic_total, 1e-12):
        fail("the groups do not add up to the units")

    # sign-off's own grouping of the same cells
    figures = report.get("figures", {})
    agreement = []
    for key, groups in [("clock_power_mw", GROUPS[:1]), ("sequential_power_mw", GROUPS[1:3]),
                        ("combinational_power_mw", GROUPS[3:5])]:
        if key not in figures:
            fail(f"report.json has no {key}")
        mine = sum(by_group[group]["total"] for group in groups) * 1e3
        agreement.append({"figure": key, "signoff_mw": figures[key], "census_mw": mine})
        if abs(mine - figures[key]) > MATCH_TOLERANCE * logic_total * 1e3:
            fail(f"the census's {' and '.join(groups)} make {mine:.4f} mW against sign-off's {key} "
                 f"of {figures[key]:.4f}")

    # gated clocks
    clock_rates = {}
    for net, port in roots.items():
        if port is not None and port not in clock_rates:
            if port not in activity:
                fail(f"no activity for the clock port {port}")
            clock_rates[port] = activity[port][0]
    gates = []
    gated = set()
    for instance, kind in enumerate(graph.kind):
        if kind != "gate":
            continue
        name = graph.names[instance]
        cell = graph.cell[instance]
        gated_pin = cell.outputs()[0]
        key = f"{name}.{gated_pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        port = roots.get(graph.clock_inputs[instance][0][1])
        if port is None:
            fail(f"the clock of {name} comes from no port")
        sinks = [sink for _, net in graph.outputs[instance] for sink in clock_sinks(graph, on_tree, net)]
        behind = [sink for sink in sinks if graph.kind[sink] == "register"]
        gated.update(behind)
        gates.append({"gate": name, "group": gate_pattern(name), "unit": units[name], "clock": port,
                      "registers": len(behind), "gates_behind": sum(graph.kind[s] == "gate" for s in sinks),
                      "share": activity[key][0] / clock_rates[port]})
    gate_groups = {}
    for gate in gates:
        entry = gate_groups.setdefault((gate["unit"], gate["group"]),
                                       {"unit": gate["unit"], "group": gate["group"], "clock": gate["clock"],
                                        "gates": 0, "registers": 0, "shares": []})
        entry["gates"] += 1
        entry["registers"] += gate["registers"]
        entry["shares"].append(gate["share"])
    ungated = Counter()
    for instance in registers:
        if instance not in gated:
            ungated[units[graph.names[instance]]] += 1
    gate_rows = []
    for unit in order:
        for (gate_unit, _), entry in sorted(gate_groups.items()):
            if gate_unit != unit:
                continue
            shares = entry.pop("shares")
            entry.update(mean=sum(shares) / len(shares), low=min(shares), high=max(shares))
            gate_rows.append(entry)
        if ungated[unit]:
            gate_rows.append({"unit": unit, "group": "(ungated)", "clock": "", "gates": 0,
                              "registers": ungated[unit], "mean": 1.0, "low": 1.0, "high": 1.0})

    power_check = report.get("checks", {}).get("power", {})
    items = {item.get("name"): item.get("text", "") for item in power_check.get("items", [])}
    run = re.search(r"on the run (\S+)", items.get("total", ""))
    window = next((note for note in power_check.get("notes", []) if note.startswith("activity is counted")), "")
    result = {
        "folder": os.path.abspath(out), "level": level_name, "design": report.get("name"),
        "run": run.group(1).rstrip(",") if run else None, "window": window,
        "signoff_power_mw": figures.get("power_mw"), "check": check, "signoff_groups": agreement,
        "units": {unit: {key: (value * 1e3 if key in COMPONENTS else value)
                         for key, value in entry.items()} for unit, entry in by_unit.items()},
        "groups": {group: {key: (value * 1e3 if key in COMPONENTS else value)
                           for key, value in entry.items()} for group, entry in by_group.items()},
        "unit_by_group_mw": {unit: {group: value * 1e3 for group, value in row.items()}
                             for unit, row in matrix.items()},
        "logic_mw": logic_total * 1e3,
        "gate_groups": gate_rows, "gates": gates, "clock_rates": clock_rates,
    }
    if level_name == "top":
        tile_note = next((note for note in power_check.get("notes", []) if "adccal_tile counts with" in note), None)
        found = re.search(r"counts with the ([\d.]+) mW", tile_note or "")
        # A run whose configuration gives the tiles their power by power.macro_mw carries no
        # such note, and the figure comes from the command line.
        if found and tile_mw_given is not None:
            fail("report.json says what each tile counts with, and --tile-mw gives it too")
        if not found and tile_mw_given is None:
            fail("report.json does not say what each tile counts with; give --tile-mw for a run whose macro_mw sets it")
        tile_mw = float(found.group(1)) if found else tile_mw_given
        tile_count = sum(1 for _, _, unit, _ in separate_rows if unit == "tiles")
        liberty_macros = sum(values[3] for _, _, unit, values in separate_rows if unit == "macros") * 1e3
        if "macro_power_mw" not in figures or "power_mw" not in figures:
            fail("report.json has no power_mw and macro_power_mw")
        allowance = figures["macro_power_mw"] - liberty_macros - tile_count * tile_mw
        result["separate"] = {
            "macros": [{"instance": name, "cell": cell, "total_mw": values[3] * 1e3}
                       for name, cell, unit, values in sorted(separate_rows) if unit == "macros"],
            "liberty_macros_mw": liberty_macros, "tile_mw": tile_mw, "tiles": tile_count,
            "allowance_mw": allowance,
        }
        rebuilt = sum(values[3] for _, values in table.values()) * 1e3 + tile_count * tile_mw + allowance
        if abs(rebuilt - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
            fail(f"the parts make {rebuilt:.3f} mW against sign-off's {figures['power_mw']:.3f}")
    else:
        whole = sum(values[3] for _, values in table.values()) * 1e3
        if "power_mw" in figures and abs(whole - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
            fail(f"the table makes {whole:.3f} mW against sign-off's {figures['power_mw']:.3f}")
    return result


def render(result):
    lines = []
    units = result["units"]
    order = [unit for unit in units if unit not in ("macros", "tiles")]
    logic = result["logic_mw"]
    title = f"Power census of {result['design']} ({result['level']})"
    if result["run"]:
        title += f", run {result['run']}"
    lines += [title, f"Sign-off folder {result['folder']}"]
    if result["window"]:
        lines.append(result["window"][0].upper() + result["window"][1:])
    check = result["check"]
    lines += [f"Recomputed instance power matches sign-off's within {100 * check['worst_instance_deviation']:.4f}% "
              f"per instance and {100 * check['total_deviation']:.5f}% in total"]
    lines.append("Sign-off's own groups against the census's: " + ", ".join(
        f"{entry['figure'].replace('_power_mw', '')} {entry['signoff_mw']:.4f} and {entry['census_mw']:.4f} mW"
        for entry in result["signoff_groups"]))
    lines.append("")

    lines += ["Logic power by unit (mW)", ""]
    lines.append(f"{'Unit':26s} {'Cells':>7s} {'Regs':>6s} {'Internal':>9s} {'Switching':>9s} "
                 f"{'Leakage':>9s} {'Total':>9s} {'Share':>6s}")
    for unit in order:
        entry = units[unit]
        lines.append(f"{unit:26s} {entry['cells']:7d} {entry['registers']:6d} {entry['internal']:9.4f} "
                     f"{entry['switching']:9.4f} {entry['leakage']:9.4f} {entry['total']:9.4f} "
                     f"{100 * entry['total'] / logic:5.1f}%")
    totals = {key: sum(units[unit][key] for unit in order) for key in ["cells", "registers"] + COMPONENTS}
    lines.append(f"{'logic':26s} {totals['cells']:7d} {totals['registers']:6d} {totals['internal']:9.4f} "
                 f"{totals['switching']:9.4f} {totals['leakage']:9.4f} {totals['total']:9.4f} {100.0:5.1f}%")

    lines += ["", "Logic power by group (mW)", ""]
    lines.append(f"{'Group':30s} {'Cells':>7s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>9s} "
                 f"{'Total':>9s} {'Share':>6s}")
    for group, entry in result["groups"].items():
        lines.append(f"{group:30s} {entry['cells']:7d} {entry['internal']:9.4f} {entry['switching']:9.4f} "
                     f"{entry['leakage']:9.4f} {entry['total']:9.4f} {100 * entry['total'] / logic:5.1f}%")

    lines += ["", "Logic power by unit and group (mW)", ""]
    lines.append(f"{'Unit':26s} " + " ".join(f"{label:>10s}" for label in GROUP_LABELS) + f" {'total':>9s}")
    for unit in order:
        row = result["unit_by_group_mw"][unit]
        lines.append(f"{unit:26s} " + " ".join(f"{row[group]:10.4f}" for group in GROUPS)
                     + f" {units[unit]['total']:9.4f}")

    if "separate" in result:
        separate = result["separate"]
        lines += ["", "Macros and tiles, outside the logic power (mW)", ""]
        for macro in separate["macros"]:
            lines.append(f"{macro['instance']:26s} {macro['cell']:18s} {macro['total_mw']:9.4f}")
        lines.append(f"{'macros by Liberty':45s} {separate['liberty_macros_mw']:9.4f}")
        lines.append(f"{'macro allowance of the limits':45s} {separate['allowance_mw']:9.4f}")
        tiles = f"tiles, {separate['tiles']} x {separate['tile_mw']:.3f}"
        lines.append(f"{tiles:45s} {separate['tiles'] * separate['tile_mw']:9.4f}")
        lines.append(f"{'sign-off power_mw':45s} {result['signoff_power_mw']:9.4f}")

    lines += ["", "Share of cycles in which gated clocks run", ""]
    lines.append(f"{'Unit':26s} {'Gate group':52s} {'Clock':>7s} {'Gates':>5s} {'Regs':>5s} "
                 f"{'Mean':>7s} {'Low':>7s} {'High':>7s}")
    for row in result["gate_groups"]:
        lines.append(f"{row['unit']:26s} {row['group']:52s} {row['clock']:>7s} {row['gates']:5d} "
                     f"{row['registers']:5d} {row['mean']:7.4f} {row['low']:7.4f} {row['high']:7.4f}")
    rates = ", ".join(f"{port} {rate:.5g}/s" for port, rate in sorted(result["clock_rates"].items()))
    lines.append(f"Toggle rates of the clocks: {rates}")

    lines += ["", "Leakage by unit (uW)", ""]
    leakage = sum(units[unit]["leakage"] for unit in order)
    for unit in order:
        lines.append(f"{unit:26s} {1e3 * units[unit]['leakage']:9.2f} "
                     f"{100 * units[unit]['leakage'] / leakage:5.1f}%")
    lines.append(f"{'logic':26s} {1e3 * leakage:9.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Logic power of a sign-off run by unit and group")
    parser.add_argument("out", help="sign-off output folder with power/, activity/, layout/ and report.json")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep", action="store_true", help="reuse a split newer than its inputs")
    parser.add_argument("--tile-mw", type=float, help="each tile's power, for a top run whose macro_mw gave it")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        print("FAIL power census: at most 4 threads")
        return 1
    out = os.path.abspath(arguments.out.rstrip("/"))
    try:
        if not os.path.isdir(out):
            fail(f"{out} is not a folder")
        result = census(out, arguments.level, arguments.threads, arguments.keep, arguments.tile_mw)
    except (CensusError, OSError, ValueError, EOFError) as error:
        print(f"FAIL power census: {error}")
        return 1
    text = render(result)
    with open(os.path.join(out, "census.txt"), "w") as file:
        file.write(text)
    with open(os.path.join(out, "census.json"), "w") as file:
        json.dump(result, file, indent=1)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
