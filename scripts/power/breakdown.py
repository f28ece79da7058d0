#!/usr/bin/env python3
"""Power of a signed-off layout by kind, clock region and unit, with the workload's activity."""

import argparse
import gzip
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict, deque

REQUIRED_FIGURES = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw",
                    "leakage_power_mw", "sequential_power_mw", "clock_power_mw",
                    "combinational_power_mw", "workload_ns"]

# regions of the clock trees
# A net that two clock ports reach (the root muxes) takes the first of this
# list, because test_mode holds the muxes on the functional clock in the
# workload.
PORT_REGIONS = [("core_clk", "ungated core_clk"), ("link_clk", "link_clk tree"),
                ("fabric_clk", "fabric_clk tree"), ("scan_clk", "scan_clk tree")]
GATE_REGIONS = {"u_gate_link": "link", "u_gate_buf": "buffer banks",
                "u_gate_txn": "transaction and TRB", "u_gate_dma": "DMA"}
REGION_ORDER = ["link", "buffer banks", "transaction and TRB", "DMA", "ungated core_clk",
                "link_clk tree", "fabric_clk tree", "scan_clk tree"]

# A flop's clock-pin energy changes by about 2% from 10 to 40 ps of slew,
# so it is read at 20 ps.
TYPICAL_SLEW_NS = 0.020

# limits of what may stay unclassified
TOLERANCE_INSTANCES = 10
TOLERANCE_POWER_SHARE = 0.001
TOLERANCE_ACTIVITY_SHARE = 0.001

TOP_GROUPS = 40


class InputError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"no {what}: {path}")
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {what} {path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{where}: not a finite number: {text!r}")
    return value


# sign-off figures

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    for name in REQUIRED_FIGURES:
        value = figures.get(name)
        if value is None:
            raise InputError(f"{path}: no figure {name}")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: figure {name} is not a number: {value!r}")
    return report, figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path, "instance power table").split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise InputError(f"{path}:1: header is not '{header}'")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        if not line and line_number == len(lines):
            continue
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise InputError(f"{where}: not six tab-separated fields: {line!r}")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f"{where}: total {total} is not the sum of its parts")
        if fields[0] in rows:
            raise InputError(f"{where}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instances")
    return path, rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ANNOTATION_LINE = re.compile(r"\s*(foreach |set name |if \{\[info exists |\}\s*$)")


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    annotation = False
    for line_number, line in enumerate(read_text(path, "activity").split("\n"), 1):
        where = f"{path}:{line_number}"
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match and not annotation:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            toggles = number(match.group(2), where)
            duty = number(match.group(3), where)
            if toggles < 0 or not 0 <= duty <= 1:
                raise InputError(f"{where}: toggle rate {toggles} or duty {duty} out of range")
            activity[name] = (toggles, duty)
        elif line.startswith("foreach "):
            annotation = True
        elif not (annotation and ANNOTATION_LINE.match(line)):
            raise InputError(f"{where}: cannot parse: {line.strip()[:100]!r}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return path, activity


def read_liberty_list(folder):
    path = os.path.join(folder, "power", "power.tcl")
    text = read_text(path, "power script")
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    if not libraries or not here:
        raise InputError(f"{path}: no ::so::libs or ::so::here")
    paths = []
    for library in re.findall(r'"([^"]+)"', libraries.group(1)):
        # the run's own copies move with its folder
        if library.startswith(here.group(1) + "/"):
            library = os.path.join(folder, "power", library[len(here.group(1)) + 1:])
        paths.append(library)
    return paths


def read_clock_ports(folder):
    path = os.path.join(folder, "power", "mode.sdc")
    ports = []
    for line in read_text(path, "mode constraints").split("\n"):
        if line.startswith("create_clock"):
            match = re.search(r"\[get_ports \{?([^}\]]+?)\}?\]", line)
            if not match:
                raise InputError(f"{path}: cannot parse: {line[:100]!r}")
            ports.append(match.group(1).strip())
    if not ports:
        raise InputError(f"{path}: no create_clock")
    return ports


# Liberty

LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


def parse_liberty_group(text, where):
    tokens = [token for token in LIB_TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{where}: Liberty ends inside a group")
        position += 1
        return tokens[position - 1]

    def statement(parent):
        nonlocal position
        name = take()
        mark = take()
        if mark == ":":
            value = take()
            if position < len(tokens) and tokens[position] == ";":
                take()
            parent.attributes[name] = value.strip('"')
            return None
        if mark != "(":
            raise InputError(f"{where}: Liberty statement {name} followed by {mark!r}")
        args = []
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                args.append(token.strip('"'))
        if position < len(tokens) and tokens[position] == "{":
            take()
            group = Group(name, args)
            while take() != "}":
                position -= 1
                statement(group)
            parent.groups.append(group)
            return group
        if position < len(tokens) and tokens[position] == ";":
            take()
        parent.attributes.setdefault(name, args)
        return None

    root = Group("root", [])
    return statement(root)


def library_scales(header, path):
    units = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", header)
    time = re.search(r'time_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', header)
    volt = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', header)
    if not cap or not time or cap.group(2).lower() not in units:
        raise InputError(f"{path}: no capacitive_load_unit or time_unit")
    time_units = {"ps": 1e-12, "ns": 1e-9}
    volt_units = {"v": 1.0, "mv": 1e-3}
    if time.group(2).lower() not in time_units or (volt and volt.group(2).lower() not in volt_units):
        raise InputError(f"{path}: time or voltage unit not known")
    volt_unit = float(volt.group(1)) * volt_units[volt.group(2).lower()] if volt else 1.0
    # internal energy comes in units of capacitance times voltage squared
    return {"energy_j": float(cap.group(1)) * units[cap.group(2).lower()] * volt_unit ** 2,
            "time_s": float(time.group(1)) * time_units[time.group(2).lower()],
            "cap_f": float(cap.group(1)) * units[cap.group(2).lower()]}


class Cell:
    def __init__(self, name, group, scales, path):
        self.name = name
        self.path = path
        self.scales = scales
        self.group = group
        self.pins = {}
        for pin in group.find("pin") + group.find("bus"):
            for pin_name in pin.args:
                self.pins[pin_name] = pin
        self.inputs = [name for name, pin in self.pins.items()
                       if pin.attributes.get("direction") == "input"]
        self.outputs = [name for name, pin in self.pins.items()
                        if pin.attributes.get("direction") in ("output", "inout")]
        self.registers = group.find("ff") + group.find("latch")
        self.is_gate = "clock_gating_integrated_cell" in group.attributes
        self.is_macro = bool(group.find("memory")) or group.attributes.get("interface_timing") == "true"
        self.clock_pins = {name for name, pin in self.pins.items()
                           if pin.attributes.get("clock") == "true"
                           or pin.attributes.get("clock_gate_clock_pin") == "true"}
        self.repeater = None
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not self.registers and not self.is_gate:
            function = self.pins[self.outputs[0]].attributes.get("function", "").replace(" ", "")
            source = self.inputs[0]
            if function in (source, f"({source})"):
                self.repeater = "buffer"
            elif function in (f"!{source}", f"(!{source})", f"{source}'", f"!({source})"):
                self.repeater = "inverter"

    def pin_capacitance(self, pin):
        value = self.pins[pin].attributes.get("capacitance")
        return float(value) * self.scales["cap_f"] if value else 0.0

    def edge_energies(self, pin):
        """Internal energy of one edge on pin, rise and fall averaged, for each value of the pins in its conditions."""
        groups = self.pins[pin].find("internal_power")
        if not groups:
            raise InputError(f"{self.path}: {self.name} pin {pin} has no internal_power")
        names = sorted({token for power in groups for token in re.findall(r"[A-Za-z_]\w*", power.attributes.get("when", ""))})
        slew = TYPICAL_SLEW_NS * 1e-9 / self.scales["time_s"]
        energy_of_state = {}
        for bits in range(1 << len(names)):
            state = {name: bool(bits >> index & 1) for index, name in enumerate(names)}
            total = 0.0
            for power in groups:
                when = power.attributes.get("when")
                if when and not evaluate(when, state, f"{self.name} when"):
                    continue
                energies = [table_value(lookup, slew, f"{self.path}: {self.name} {pin}")
                            for kind in ("rise_power", "fall_power") for lookup in power.find(kind)]
                if energies:
                    total += sum(energies) / len(energies)
            energy_of_state[tuple(state[name] for name in names)] = total * self.scales["energy_j"]
        return names, energy_of_state

    def holding_energy(self, pin):
        names, table = self.edge_energies(pin)
        states = self.holding_states()
        return sum(table[tuple(state[name] for name in names)] for state in states) / len(states)

    @staticmethod
    def weighted_energy(names, table, duties):
        """Energy of one edge with each condition weighted by the pins' duties taken as independent."""
        total = 0.0
        for values, energy in table.items():
            weight = 1.0
            for name, value in zip(names, values):
                weight *= duties[name] if value else 1 - duties[name]
            total += weight * energy
        return total

    def holding_states(self):
        """Input and state values in which a clock edge leaves the register as it is, scan enable low."""
        register = self.registers[0]
        stored = register.args[0] if register.args else "IQ"
        stored_inverse = register.args[1] if len(register.args) > 1 else "IQN"
        data = [name for name in self.inputs if name not in self.clock_pins]
        states = []
        for bits in range(1 << (len(data) + 1)):
            state = {name: bool(bits >> index & 1) for index, name in enumerate(data)}
            state[stored] = bool(bits >> len(data) & 1)
            state[stored_inverse] = not state[stored]
            for output in self.outputs:
                function = self.pins[output].attributes.get("function")
                if function:
                    state[output] = evaluate(function, state, f"{self.name} {output}")
            if state.get("SE"):
                continue
            if any(evaluate(register.attributes[key], state, self.name)
                   for key in ("clear", "preset") if key in register.attributes):
                continue
            next_state = register.attributes.get("next_state")
            if next_state is None or evaluate(next_state, state, self.name) == state[stored]:
                states.append(state)
        if not states:
            raise InputError(f"{self.path}: {self.name} has no holding state")
        return states


def table_value(table, slew, where):
    values = [float(text) for argument in table.attributes.get("values", [])
              for text in re.split(r"[,\s]+", argument.strip()) if text]
    index = [float(text) for argument in table.attributes.get("index_1", [])
             for text in re.split(r"[,\s]+", argument.strip()) if text]
    if not values:
        raise InputError(f"{where}: power table without values")
    if len(values) == 1 or not index:
        return values[0]
    if len(values) != len(index):
        raise InputError(f"{where}: power table of {len(values)} values on {len(index)} slews")
    for low in range(len(index) - 1):
        if slew <= index[low + 1] or low == len(index) - 2:
            share = (slew - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def evaluate(text, values, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: cannot read expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def primary():
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{where}: expression ends early: {text!r}")
        token = tokens[index]
        index += 1
        if token == "!":
            result = not primary()
        elif token == "(":
            result = either()
            if index >= len(tokens) or tokens[index] != ")":
                raise InputError(f"{where}: unbalanced {text!r}")
            index += 1
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise InputError(f"{where}: {token} has no value in {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            result = not result
            index += 1
        return result

    def both():
        nonlocal index
        result = primary()
        while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            result = primary() and result
        return result

    def either():
        nonlocal index
        result = both()
        while index < len(tokens) and tokens[index] in ("+", "|", "^"):
            operator = tokens[index]
            index += 1
            right = both()
            result = (result != right) if operator == "^" else (result or right)
        return result

    result = either()
    if index != len(tokens):
        raise InputError(f"{where}: cannot read expression {text!r}")
    return result


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path, "Liberty")
        starts = list(CELL_START.finditer(text))
        scales = None
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            if scales is None:
                scales = library_scales(text[:starts[0].start()], path)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            group = parse_liberty_group(text[match.start():end], f"{path} cell {name}")
            cells[name] = Cell(name, group, scales, path)
    return cells


# netlist and DEF

STATEMENT_HEAD = re.compile(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")


def net_names(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise InputError(f"{where}: cannot read connection {expression[:60]!r}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [name for part in parts for name in net_names(part, where)]
    if re.match(r"\d+'[bBhHdD]", expression):
        return [None]
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?$", expression)
    if not match:
        raise InputError(f"{where}: cannot read connection {expression[:60]!r}")
    name = match.group(1).lstrip("\\")
    if match.group(2):
        name += "[" + match.group(2).strip("[] ") + "]"
    return [name]


class Netlist:
    def __init__(self, path):
        text = read_text(path, "layout netlist")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.instances = {}
        self.ports = {}
        aliases = {}
        modules = 0
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head == "endmodule":
                statement = words[1] if len(words) > 1 else ""
                words = statement.split(None, 1)
                if not words:
                    continue
                head = words[0]
            if head == "module":
                modules += 1
                continue
            if head in ("wire", "supply0", "supply1"):
                continue
            if head in ("input", "output", "inout"):
                body = words[1]
                width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", body, re.S)
                names = [name.strip().lstrip("\\") for name in (width.group(3) if width else body).split(",")]
                for name in names:
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
                continue
            if head == "assign":
                left, _, right = words[1].partition("=")
                left_names = net_names(left, path)
                right_names = net_names(right, path)
                for left_name, right_name in zip(left_names, right_names):
                    if left_name and right_name:
                        aliases[left_name] = right_name
                continue
            match = STATEMENT_HEAD.match(statement)
            if not match:
                raise InputError(f"{path}: cannot read statement {statement.strip()[:80]!r}")
            cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            leftover = CONNECTION.sub("", body)
            if leftover.replace(",", "").strip():
                raise InputError(f"{path}: cannot read the connections of {name}: {leftover.strip()[:60]!r}")
            pins = {}
            for connection in CONNECTION.finditer(body):
                nets = net_names(connection.group(2), f"{path} {name}")
                if len(nets) == 1 and not connection.group(2).strip().startswith("{"):
                    pins[connection.group(1)] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{connection.group(1)}[{bit}]"] = net
            if name in self.instances:
                raise InputError(f"{path}: instance {name} twice")
            self.instances[name] = (cell, pins)
        if modules != 1:
            raise InputError(f"{path}: {modules} modules, a flat netlist has one")

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        if aliases:
            for cell, pins in self.instances.values():
                for pin, net in pins.items():
                    pins[pin] = resolve(net) if net else net
        self.port_nets = {port: resolve(port) for port in self.ports}


def read_def(path):
    components = {}
    clock_nets = set()
    all_nets = 0
    section = None
    net = None
    if not os.path.isfile(path):
        raise InputError(f"no layout DEF: {path}")
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    all_nets += 1
                if "+ USE CLOCK" in stripped and net:
                    clock_nets.add(net)
    if not components:
        raise InputError(f"{path}: no COMPONENTS")
    return components, clock_nets, all_nets


# analysis

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", base)


def analyse(arguments):
    folder = arguments.signoff_out.rstrip("/")
    report, figures = read_figures(folder)
    tsv_path, rows = read_instances(folder)
    activity_path, activity = read_activity(folder)
    library_paths = read_liberty_list(folder)
    clock_ports = read_clock_ports(folder)
    netlist = Netlist(arguments.netlist)
    components, def_clock_nets, def_net_count = read_def(arguments.layout_def)

    used_cells = {cell for cell, _ in netlist.instances.values()}
    cells = read_cells(library_paths, used_cells)
    problems = []

    # one layout behind all three
    names_netlist = set(netlist.instances)
    names_tsv = set(rows)
    names_def = set(components)
    only_netlist = names_netlist - names_tsv
    only_tsv = names_tsv - names_netlist
    def_differs = (names_netlist ^ names_def) | {name for name in names_netlist & names_def
                                                 if components[name] != netlist.instances[name][0]}
    if def_differs:
        sample = sorted(def_differs)[:3]
        raise InputError(f"{arguments.layout_def} and {arguments.netlist} differ in "
                         f"{len(def_differs)} instances, such as {sample}")
    tsv_cells_differ = [name for name in names_netlist & names_tsv if rows[name][0] != netlist.instances[name][0]]
    if tsv_cells_differ:
        raise InputError(f"{tsv_path} gives other cells than the netlist for {len(tsv_cells_differ)} "
                         f"instances, such as {tsv_cells_differ[0]}")
    for name in sorted(only_netlist):
        problems.append((name, 0.0, "in the netlist, not in instances.tsv"))
    for name in sorted(only_tsv):
        problems.append((name, sum(rows[name][1:]), "in instances.tsv, not in the netlist"))

    sum_tsv_mw = sum(sum(row[1:]) for row in rows.values()) * 1e3
    parts_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(sum_tsv_mw - parts_mw) > 0.001 * parts_mw:
        raise InputError(f"{tsv_path} sums to {sum_tsv_mw:.3f} mW, report.json's internal, switching "
                         f"and leakage to {parts_mw:.3f} mW: not one run")

    # nets, drivers and loads
    drivers = {}
    loads = defaultdict(list)
    kinds = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            if pins:
                problems.append((name, sum(rows.get(name, (0, 0, 0, 0))[1:]), f"cell {cell_name} in no Liberty"))
                kinds[name] = "unclassified"
            else:
                kinds[name] = "physical"
            continue
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[", 1)[0]
            if base not in cell.pins:
                raise InputError(f"{arguments.netlist}: {name} connects pin {pin}, which {cell_name} lacks")
            direction = cell.pins[base].attributes.get("direction")
            if direction in ("output", "inout"):
                drivers[net] = (name, pin)
            if direction in ("input", "inout"):
                loads[net].append((name, pin))
        if cell.is_macro:
            kinds[name] = "macro"
        elif cell.is_gate:
            kinds[name] = "gate"
        elif cell.registers:
            kinds[name] = "sequential"
        elif not cell.pins or not pins:
            kinds[name] = "physical"
        else:
            kinds[name] = "combinational"
    for port, direction in netlist.ports.items():
        net = netlist.port_nets[port]
        if direction == "input":
            drivers[net] = (None, port)
        else:
            loads[net].append((None, port))

    # clock trees, traced from the clock ports
    port_region = dict(PORT_REGIONS)
    for port in clock_ports:
        if port not in port_region:
            raise InputError(f"clock port {port} of mode.sdc has no region")
    net_region = {}
    net_owner = {}
    clock_cells = {}
    clock_odd = []
    gates = {}
    ordered_ports = [port for port, _ in PORT_REGIONS if port in clock_ports]
    for port in ordered_ports:
        start = netlist.port_nets.get(port)
        if start is None:
            raise InputError(f"{arguments.netlist}: no clock port {port}")
        if start in net_region:
            continue
        net_region[start] = port_region[port]
        net_owner[start] = "top level"
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for name, pin in loads.get(net, []):
                if name is None:
                    clock_odd.append((net, f"output port {pin}"))
                    continue
                cell = cells[netlist.instances[name][0]]
                kind = kinds[name]
                if kind in ("sequential", "macro"):
                    if pin.split("[", 1)[0] not in cell.clock_pins:
                        clock_odd.append((net, f"{name} pin {pin}"))
                    continue
                if kind == "gate":
                    if pin not in cell.clock_pins:
                        clock_odd.append((net, f"{name} pin {pin}"))
                        continue
                    region = GATE_REGIONS.get(unit_of(name), net_region[net])
                    # gates that synthesis adds have no unit in their name,
                    # so they go with the tree that feeds them
                    unit = unit_of(name) or net_owner[net]
                    gates[name] = (region, net)
                    clock_cells[name] = "clock gate"
                else:
                    region = net_region[net]
                    unit = unit_of(name) or net_owner[net]
                    clock_cells[name] = cell.repeater or "clock mux"
                for output in cell.outputs:
                    out_net = netlist.instances[name][1].get(output)
                    if out_net and out_net not in net_region:
                        net_region[out_net] = region
                        net_owner[out_net] = unit
                        queue.append(out_net)
    for name in clock_cells:
        if kinds[name] == "combinational":
            kinds[name] = "clock"
    for name, kind in kinds.items():
        if kind == "gate":
            kinds[name] = "clock"
            clock_cells.setdefault(name, "clock gate")
            if name not in gates:
                gates[name] = (None, None)

    # regions of clocked cells
    region_of = {}
    for name, kind in kinds.items():
        if kind in ("sequential", "macro"):
            cell = cells[netlist.instances[name][0]]
            pins = netlist.instances[name][1]
            clock_nets = [pins.get(pin) for pin in cell.clock_pins if pins.get(pin)]
            regions = {net_region.get(net) for net in clock_nets}
            # spare flops wait with the clock tied low until a fix joins them to a tree
            tied = [drivers.get(net) for net in clock_nets]
            if name.startswith("spare_") and tied and all(
                    driver and driver[0] and netlist.instances[driver[0]][0].startswith("TIELO") for driver in tied):
                region_of[name] = "spare cells"
                continue
            if len(regions) != 1 or None in regions:
                problems.append((name, sum(rows.get(name, (0, 0, 0, 0))[1:]), "clock pin reached by no clock port"))
                kinds[name] = "unclassified"
                continue
            region_of[name] = regions.pop()
        elif kind == "clock":
            pins = netlist.instances[name][1]
            cell = cells[netlist.instances[name][0]]
            if name in gates and gates[name][0]:
                region_of[name] = gates[name][0]
            else:
                outputs = [pins.get(pin) for pin in cell.outputs]
                region_of[name] = next((net_region[net] for net in outputs if net in net_region), "not attributed")

    # combinational cells take the region and unit of the nearest register,
    # macro or clock gate that they feed
    owner = {}
    visited = set()
    queue = deque()
    seeds = sorted(name for name, kind in kinds.items() if kind in ("sequential", "macro") or name in gates)
    for name in seeds:
        cell = cells[netlist.instances[name][0]]
        for pin, net in sorted(netlist.instances[name][1].items()):
            if net and pin.split("[", 1)[0] in cell.inputs and pin not in cell.clock_pins and net not in visited:
                visited.add(net)
                queue.append((net, name))
    for stage in ("registers", "ports"):
        if stage == "ports":
            for port in sorted(netlist.ports):
                net = netlist.port_nets[port]
                if netlist.ports[port] != "input" and net not in visited:
                    visited.add(net)
                    queue.append((net, None))
        while queue:
            net, seed = queue.popleft()
            driver = drivers.get(net)
            if not driver or driver[0] is None:
                continue
            name = driver[0]
            if kinds.get(name) != "combinational" or name in owner:
                continue
            owner[name] = seed
            cell = cells[netlist.instances[name][0]]
            for pin, in_net in netlist.instances[name][1].items():
                if in_net and pin in cell.inputs and in_net not in visited:
                    visited.add(in_net)
                    queue.append((in_net, seed))

    def unit_for(name):
        unit = unit_of(name)
        if unit:
            return unit
        kind = kinds[name]
        if kind == "clock":
            pins = netlist.instances[name][1]
            cell = cells[netlist.instances[name][0]]
            for pin in cell.outputs:
                if pins.get(pin) in net_owner:
                    return net_owner[pins[pin]]
            return "top level"
        if kind == "combinational":
            if name not in owner:
                return "not attributed"
            return unit_of(owner[name]) or "top level" if owner[name] else "top level (ports)"
        return "top level"

    for name, kind in kinds.items():
        if kind == "combinational":
            if name not in owner:
                region_of[name] = "not attributed"
            elif owner[name] is None:
                region_of[name] = "ports only"
            else:
                region_of[name] = region_of.get(owner[name], "not attributed")

    # activity of pins
    known_pins = set(netlist.ports)
    for name, (_, pins) in netlist.instances.items():
        for pin in pins:
            known_pins.add(f"{name}.{pin}")
    # the open outputs of spare cells are on no net of the netlist
    stray = [key for key in activity if key not in known_pins
             and not (key.startswith("spare_") and key.rsplit(".", 1)[0] in netlist.instances)]

    def toggles(name, pin):
        return activity.get(f"{name}.{pin}")

    core_entry = activity.get("core_clk")
    if core_entry is None or core_entry[0] <= 0:
        raise InputError(f"{activity_path}: core_clk does not toggle")
    workload_s = figures["workload_ns"] * 1e-9
    port_frequency = {}
    for port, _ in PORT_REGIONS:
        entry = activity.get(port)
        if entry:
            port_frequency[port] = entry[0] / 2
    core_frequency = port_frequency["core_clk"]
    region_root = {"ungated core_clk": "core_clk", "link_clk tree": "link_clk",
                   "fabric_clk tree": "fabric_clk", "scan_clk tree": "scan_clk"}
    for region in GATE_REGIONS.values():
        region_root[region] = "core_clk"

    # flop clock-pin energy from the Liberty, and as the sign-off charged it
    holding_energy = {}
    energy_tables = {}
    energy_check = defaultdict(list)
    for name, kind in kinds.items():
        if kind != "sequential":
            continue
        cell_name = netlist.instances[name][0]
        cell = cells[cell_name]
        clock_pin = sorted(cell.clock_pins)[0]
        if cell_name not in holding_energy:
            holding_energy[cell_name] = cell.holding_energy(clock_pin)
            energy_tables[cell_name] = cell.edge_energies(clock_pin)
        clock_entry = toggles(name, clock_pin)
        outputs = [toggles(name, pin) for pin in cell.outputs if netlist.instances[name][1].get(pin)]
        data = [toggles(name, pin) for pin in cell.inputs if pin not in cell.clock_pins]
        if (clock_entry and clock_entry[0] > 0 and outputs and all(entry and entry[0] == 0 for entry in outputs)
                and all(entry and entry[0] == 0 for entry in data if entry) and name in rows):
            energy_check[cell_name].append(rows[name][1] / clock_entry[0])

    # macro clock pins
    macros = []
    for name in sorted(name for name, kind in kinds.items() if kind == "macro"):
        cell = cells[netlist.instances[name][0]]
        clock_pin = sorted(cell.clock_pins)[0]
        names, table = cell.edge_energies(clock_pin)
        if names:
            raise InputError(f"{cell.path}: {cell.name} {clock_pin} energy depends on {names}, not read here")
        energy = table[()]
        clock_entry = toggles(name, clock_pin)
        enable_entry = toggles(name, "ce_in")
        if clock_entry is None or enable_entry is None:
            raise InputError(f"{activity_path}: no activity on {name} {clock_pin} or ce_in")
        whens = [power.attributes.get("when") for power in cell.pins[clock_pin].find("internal_power")]
        macros.append({"name": name, "cell": cell, "energy": energy, "clock": clock_entry,
                       "enable": enable_entry, "when": [when for when in whens if when],
                       "power": energy * clock_entry[0], "region": region_of.get(name),
                       "pin_cap": cell.pin_capacitance(clock_pin)})

    # sums by kind, region and unit
    def power_of(name):
        row = rows.get(name)
        return (row[1] + row[2], row[3]) if row else (0.0, 0.0)

    region_sums = defaultdict(lambda: defaultdict(float))
    unit_sums = defaultdict(lambda: defaultdict(float))
    kind_sums = defaultdict(float)
    flop_clock_power = 0.0
    flop_records = []
    for name, kind in kinds.items():
        dynamic, leakage = power_of(name)
        region = region_of.get(name, "not attributed") if kind != "physical" else None
        unit = unit_for(name) if kind != "physical" else None
        column = {"sequential": "sequential", "clock": "clock", "combinational": "combinational",
                  "macro": "macro", "unclassified": "unclassified"}.get(kind)
        kind_sums[kind + "_dynamic"] += dynamic
        kind_sums[kind + "_leakage"] += leakage
        if column is None:
            if dynamic + leakage > 0:
                problems.append((name, dynamic + leakage, "physical cell with power"))
            continue
        for table, key in ((region_sums, region), (unit_sums, unit)):
            if column == "macro":
                table[key]["macro"] += dynamic + leakage
            else:
                table[key][column] += dynamic
                table[key]["leakage"] += leakage
            table[key]["cells"] += 1
            if kind == "sequential":
                table[key]["flops"] += 1
            if kind == "macro":
                table[key]["macros"] += 1
        if kind == "sequential" and region == "spare cells":
            continue
        if kind == "sequential":
            cell_name, pins = netlist.instances[name]
            cell = cells[cell_name]
            clock_pin = sorted(cell.clock_pins)[0]
            clock_entry = toggles(name, clock_pin)
            output_entries = [toggles(name, pin) for pin in cell.outputs if pins.get(pin)]
            names, table = energy_tables[cell_name]
            duties = {pin: toggles(name, pin) for pin in names if pins.get(pin)}
            if (clock_entry is None or not output_entries or any(entry is None for entry in output_entries)
                    or len(duties) < len(names) or None in duties.values()):
                problems.append((name, dynamic + leakage, "flop without activity on a pin"))
                continue
            energy = cell.weighted_energy(names, table, {pin: entry[1] for pin, entry in duties.items()})
            pin_power = energy * clock_entry[0]
            flop_clock_power += pin_power
            flop_records.append({"name": name, "group": register_group(name), "unit": unit_of(name) or "top level",
                                 "region": region, "cell": cell_name, "energy": energy,
                                 "clock": clock_entry[0], "q": max(entry[0] for entry in output_entries),
                                 "enable": "$_DFFE" in name or "$_SDFFE" in name, "pin_power": pin_power})

    # leaf buffers, whose nets reach register or macro clock pins
    leaf_power = defaultdict(float)
    leaf_cap = defaultdict(float)
    for name, kind in clock_cells.items():
        if kind == "clock gate":
            continue
        cell = cells[netlist.instances[name][0]]
        for pin in cell.outputs:
            net = netlist.instances[name][1].get(pin)
            sinks = [(load, load_pin) for load, load_pin in loads.get(net, [])
                     if load and kinds.get(load) in ("sequential", "macro")
                     and load_pin in cells[netlist.instances[load][0]].clock_pins]
            if sinks:
                leaf_power[region_of[name]] += sum(power_of(name))
                leaf_cap[region_of[name]] += sum(cells[netlist.instances[load][0]].pin_capacitance(load_pin)
                                                 for load, load_pin in sinks)

    # tolerance
    problem_power = sum(power for _, power, _ in problems)
    total_w = figures["power_mw"] * 1e-3
    if len(problems) > TOLERANCE_INSTANCES or problem_power > TOLERANCE_POWER_SHARE * total_w:
        listing = "; ".join(f"{name} ({why})" for name, _, why in problems[:5])
        raise InputError(f"{len(problems)} instances ({problem_power * 1e3:.3f} mW) cannot be classified, "
                         f"over the tolerance of {TOLERANCE_INSTANCES} and {TOLERANCE_POWER_SHARE:.1%}: {listing}")
    if len(stray) > TOLERANCE_ACTIVITY_SHARE * len(activity) or len(clock_odd) > TOLERANCE_INSTANCES:
        raise InputError(f"{len(stray)} activity entries match no pin or port (such as {stray[:3]}), "
                         f"{len(clock_odd)} clock nets reach a data pin (such as {clock_odd[:3]})")

    return {"arguments": arguments, "folder": folder, "report": report, "figures": figures, "rows": rows,
            "activity": activity, "netlist": netlist, "components": components, "def_clock_nets": def_clock_nets,
            "def_net_count": def_net_count, "cells": cells, "kinds": kinds, "problems": problems,
            "stray": stray, "clock_odd": clock_odd, "ordered_ports": ordered_ports, "net_region": net_region,
            "clock_cells": clock_cells, "gates": gates, "macros": macros, "kind_sums": kind_sums,
            "region_sums": region_sums, "unit_sums": unit_sums, "flop_records": flop_records,
            "flop_clock_power": flop_clock_power, "holding_energy": holding_energy, "energy_check": energy_check,
            "leaf_power": leaf_power, "leaf_cap": leaf_cap, "workload_s": workload_s,
            "core_frequency": core_frequency, "port_frequency": port_frequency, "region_root": region_root}


# register groups and estimates

def register_groups(data):
    groups = defaultdict(lambda: {"bits": 0, "q": 0.0, "pin_power": 0.0, "saving": 0.0, "enable": 0,
                                  "busiest": 0.0, "units": set(), "clocks": set(), "saving_enable": 0.0,
                                  "tree": 0.0})
    frequency_of = {}
    for record in data["flop_records"]:
        root = data["region_root"].get(record["region"], "core_clk")
        frequency = data["port_frequency"].get(root, data["core_frequency"])
        frequency_of[record["name"]] = frequency
        group = groups[record["group"]]
        group["bits"] += 1
        group["q"] += record["q"] / frequency
        group["pin_power"] += record["pin_power"]
        group["enable"] += record["enable"]
        group["busiest"] = max(group["busiest"], record["q"] / frequency)
        group["units"].add(record["unit"])
        group["clocks"].add(root)
    for group in groups.values():
        group["change"] = group["q"] / group["bits"]

    # A gate passes at least the cycles in which a bit changes, so the
    # saving is an upper bound. The leaf buffers above a closed gate stop
    # too, counted apart at each region's leaf power per farad of clock pin.
    leaf_per_farad = {region: data["leaf_power"][region] / cap for region, cap in data["leaf_cap"].items() if cap}
    for record in data["flop_records"]:
        group = groups[record["group"]]
        kept = 2 * frequency_of[record["name"]] * group["change"]
        saving = max(0.0, record["energy"] * (record["clock"] - kept))
        group["saving"] += saving
        if record["enable"]:
            group["saving_enable"] += saving
        if record["clock"] > 0:
            cell = data["cells"][record["cell"]]
            capacitance = cell.pin_capacitance(sorted(cell.clock_pins)[0])
            group["tree"] += (leaf_per_farad.get(record["region"], 0.0) * capacitance
                              * max(0.0, 1 - kept / record["clock"]))
    return groups, leaf_per_farad


# report

def write_report(data, stream):
    figures = data["figures"]
    rows = data["rows"]
    macros = data["macros"]
    gates = data["gates"]
    activity = data["activity"]
    kind_sums = data["kind_sums"]
    region_sums = data["region_sums"]
    unit_sums = data["unit_sums"]
    core_frequency = data["core_frequency"]
    port_frequency = data["port_frequency"]
    total_mw = figures["power_mw"]
    macro_mw = figures["macro_power_mw"]
    cells_mw = total_mw - macro_mw
    out = []

    def line(text=""):
        out.append(text)

    def note(text):
        out.extend(textwrap.wrap(text, width=108, initial_indent="  ", subsequent_indent="  "))

    def mw(watts):
        return watts * 1e3

    macro_rows_mw = sum(mw(sum(rows[macro["name"]][1:])) for macro in macros)
    macro_leakage_mw = sum(mw(rows[macro["name"]][3]) for macro in macros)
    macro_clock_mw = sum(mw(macro["power"]) for macro in macros)
    addition_mw = macro_mw - macro_rows_mw
    leakage_mw = mw(sum(value for key, value in kind_sums.items() if key.endswith("_leakage") and key != "macro_leakage"))

    # source
    name = data["report"].get("name", os.path.basename(data["folder"]))
    line(f"Power breakdown of {name}")
    line()
    line("Source")
    line(f"  sign-off output  {data['folder']} (verdict {data['report'].get('verdict', 'none')})")
    line(f"  layout           {data['arguments'].netlist}")
    line(f"                   {data['arguments'].layout_def}")
    line(f"  workload         {figures['workload_ns']:.1f} ns (report.json workload_ns), "
         f"{core_frequency * data['workload_s']:.0f} core_clk cycles at {core_frequency / 1e6:.1f} MHz")
    line(f"  total            {total_mw:.2f} mW (power_mw), macros {macro_mw:.2f} mW (macro_power_mw), "
         f"standard cells {cells_mw:.2f} mW")
    line()

    # kinds
    line("Power by kind")
    kinds_table = [("macro clock pins", macro_clock_mw), ("other macro", macro_mw - macro_clock_mw),
                   ("sequential", mw(kind_sums["sequential_dynamic"])),
                   ("clock tree", mw(kind_sums["clock_dynamic"])),
                   ("combinational", mw(kind_sums["combinational_dynamic"] + kind_sums["unclassified_dynamic"])),
                   ("leakage", leakage_mw)]
    line(f"  {'kind':<20} {'mW':>8} {'share':>7}")
    for kind, value in kinds_table:
        line(f"  {kind:<20} {value:8.2f} {value / total_mw:7.1%}")
    summed = sum(value for _, value in kinds_table)
    line(f"  {'total':<20} {summed:8.2f} {summed / total_mw:7.1%}")
    line()
    for cell_name in sorted({macro["cell"].name for macro in macros}):
        sample = next(macro for macro in macros if macro["cell"].name == cell_name)
        condition = ("on every edge, whatever ce_in does" if not sample["when"]
                     else "only when " + " or ".join(sample["when"]))
        note(f"Macro clock pins: {cell_name} ({os.path.basename(sample['cell'].path)}) charges "
             f"{sample['energy'] * 1e12:.3f} pJ of internal energy per clock edge, rise and fall alike, {condition}. "
             f"Each macro's share is that energy times its clock pin's toggles.")
    note(f"Other macro: {addition_mw:.2f} mW is the fixed addition per macro of the sign-off settings "
         f"(macro_power_mw less the macros' rows of instances.tsv), {macro_leakage_mw:.2f} mW is macro leakage "
         f"and {macro_rows_mw - macro_leakage_mw - macro_clock_mw:.2f} mW the other macro pins.")
    note(f"Sequential, clock tree and combinational are the standard cells' internal and switching power, and "
         f"leakage is theirs. Of the sequential power, {mw(data['flop_clock_power']):.2f} mW is on the flops' "
         f"clock pins (workload energy below x clock-pin toggles).")
    counts = defaultdict(int)
    for kind in data["clock_cells"].values():
        counts[kind] += 1
    traced = set(data["net_region"])
    marked = data["def_clock_nets"]
    muxes = sorted(cell for cell, kind in data["clock_cells"].items() if kind == "clock mux")
    note(f"Clock tree cells were found by tracing the netlist from the clock ports of power/mode.sdc "
         f"({', '.join(data['ordered_ports'])}) through buffers and inverters (by their Liberty function), "
         f"clock gates (clock_gating_integrated_cell) and any other cell that passes a clock, to register and "
         f"macro clock pins: {counts['buffer']} buffers, {counts['inverter']} inverters, "
         f"{counts['clock gate']} clock gates and {counts['clock mux']} muxes ({', '.join(muxes)}) on "
         f"{len(traced)} nets. The DEF marks {len(marked)} of its {data['def_net_count']} nets USE CLOCK, "
         f"{len(marked & traced)} of them traced.")
    line()
    line("  Cross-check with the sign-off's own groups (mW, leakage included)")
    line(f"  {'group':<16} {'report.json':>11} {'this report':>11}")
    for group, figure, kinds in (("sequential", "sequential_power_mw", ["sequential"]),
                                 ("clock", "clock_power_mw", ["clock"]),
                                 ("combinational", "combinational_power_mw", ["combinational", "unclassified"]),
                                 ("macro", "macro_power_mw", ["macro"])):
        value = mw(sum(kind_sums[f"{kind}_{part}"] for kind in kinds for part in ("dynamic", "leakage")))
        if group == "macro":
            value += addition_mw
        line(f"  {group:<16} {figures[figure]:11.2f} {value:11.2f}")
    line()

    # flop energy
    line("Flop clock-pin energy (TT Liberty)")
    note(f"internal_power of the clock pin, rise and fall averaged, at a {TYPICAL_SLEW_NS * 1e3:.0f} ps slew, "
         f"summed over its VDD and VSS groups. 'holding' is a flop whose D equals Q, scan enable low. 'workload' "
         f"weighs each condition (when) by the duties of its pins, taken as independent, as the sign-off's power "
         f"tool does; it is the energy used below. 'measured' is the internal power of instances.tsv over the "
         f"clock-pin toggles, on flops whose clock toggles and whose other pins never do.")
    line(f"  {'cell':<24} {'flops':>6} {'holding fJ':>10} {'workload fJ':>11} {'measured fJ':>11} {'of flops':>8}")
    energies_by_cell = defaultdict(list)
    for record in data["flop_records"]:
        energies_by_cell[record["cell"]].append(record["energy"])
    for cell_name in sorted(energies_by_cell, key=lambda cell: -len(energies_by_cell[cell])):
        checks = data["energy_check"].get(cell_name, [])
        measured = f"{sum(checks) / len(checks) * 1e15:11.3f}" if checks else f"{'-':>11}"
        energies = energies_by_cell[cell_name]
        line(f"  {cell_name:<24} {len(energies):6d} {data['holding_energy'][cell_name] * 1e15:10.3f} "
             f"{sum(energies) / len(energies) * 1e15:11.3f} {measured} {len(checks):8d}")
    line()

    # regions and units
    def power_table(title, label, sums_by_key, order, explanation):
        line(title)
        line(f"  {label:<22} {'cells':>6} {'flops':>6} {'macros':>6} {'clock':>7} {'seq':>7} {'comb':>7} "
             f"{'macro':>7} {'leak':>6} {'total':>7} {'share':>6}")
        grand = defaultdict(float)
        for key in order:
            sums = sums_by_key[key]
            total = sum(sums[column] for column in ("clock", "sequential", "combinational", "unclassified",
                                                    "macro", "leakage"))
            for column, value in sums.items():
                grand[column] += value
            grand["total"] += total
            line(f"  {key:<22} {sums['cells']:6.0f} {sums['flops']:6.0f} {sums['macros']:6.0f} "
                 f"{mw(sums['clock']):7.2f} {mw(sums['sequential']):7.2f} "
                 f"{mw(sums['combinational'] + sums['unclassified']):7.2f} {mw(sums['macro']):7.2f} "
                 f"{mw(sums['leakage']):6.2f} {mw(total):7.2f} {mw(total) / total_mw:6.1%}")
        line(f"  {'macro addition':<22} {'':6} {'':6} {'':6} {'':7} {'':7} {'':7} {addition_mw:7.2f} {'':6} "
             f"{addition_mw:7.2f} {addition_mw / total_mw:6.1%}")
        line(f"  {'total':<22} {grand['cells']:6.0f} {grand['flops']:6.0f} {grand['macros']:6.0f} "
             f"{mw(grand['clock']):7.2f} {mw(grand['sequential']):7.2f} "
             f"{mw(grand['combinational'] + grand['unclassified']):7.2f} {mw(grand['macro']) + addition_mw:7.2f} "
             f"{mw(grand['leakage']):6.2f} {mw(grand['total']) + addition_mw:7.2f} "
             f"{(mw(grand['total']) + addition_mw) / total_mw:6.1%}")
        note(explanation)
        line()

    regions = [key for key in REGION_ORDER if key in region_sums]
    regions += sorted(key for key in region_sums if key not in REGION_ORDER)
    power_table("Power by clock region (mW)", "region", region_sums, regions,
                "Registers and macros take the region of their clock pin, clock cells that of the net they drive "
                "and each regional gate its own. Combinational cells take the region of the nearest register, "
                "macro or gate input that they feed, and 'ports only' feed output ports alone. The macro column "
                "holds the macros' rows of instances.tsv, and the sign-off settings' addition has a row of its own.")
    units = sorted(unit_sums, key=lambda key: -sum(unit_sums[key][column] for column in
                                                   ("clock", "sequential", "combinational", "unclassified",
                                                    "macro", "leakage")))
    power_table("Power by unit (mW)", "unit", unit_sums, units,
                "A unit is the first name in a cell's hierarchical name. Cells at the top level without one "
                "(synthesis and repair cells) go to the unit of the register they feed, as for regions, and clock "
                "buffers to the gate or mux at the root of their tree.")

    # activity
    line("Workload activity")
    line(f"  core_clk {core_frequency / 1e6:.1f} MHz, link_clk {port_frequency.get('link_clk', 0) / 1e6:.1f} MHz, "
         f"fabric_clk {port_frequency.get('fabric_clk', 0) / 1e6:.1f} MHz, "
         f"scan_clk {port_frequency.get('scan_clk', 0) / 1e6:.1f} MHz (port toggles / 2)")
    line()
    line("  Macro accesses")
    note("access = share of core_clk cycles with ce_in high (its duty), runs = ce_in rises per us, "
         "clk open = clock-pin toggles over core_clk toggles, gated = the clock pin behind a gate that passes "
         "exactly the cycles with ce_in high (2 edges x access x core_clk x energy per edge).")
    line(f"  {'macro':<32} {'access':>7} {'runs/us':>8} {'cycles/run':>10} {'clk toggles/s':>14} "
         f"{'clk open':>8} {'clk mW':>7} {'gated mW':>8} {'saving':>7}")
    macro_saving = 0.0
    for macro in macros:
        access = macro["enable"][1]
        runs = macro["enable"][0] / 2
        length = access * core_frequency / runs if runs else 0.0
        gated = macro["energy"] * 2 * core_frequency * access
        macro_saving += macro["power"] - gated
        line(f"  {macro['name']:<32} {access:7.2%} {runs / 1e6:8.2f} {length:10.2f} {macro['clock'][0]:14.4g} "
             f"{macro['clock'][0] / (2 * core_frequency):8.1%} {mw(macro['power']):7.3f} {mw(gated):8.3f} "
             f"{mw(macro['power'] - gated):7.3f}")
    line(f"  {'total':<32} {'':7} {'':8} {'':10} {'':14} {'':8} {macro_clock_mw:7.3f} "
         f"{macro_clock_mw - mw(macro_saving):8.3f} {mw(macro_saving):7.3f}")
    line()

    line("  Regional clock gates (open = GCLK toggles / CLK toggles)")
    line(f"  {'gate':<22} {'region':<22} {'open':>7} {'ENA duty':>8} {'flops':>6} {'macros':>6} {'gate mW':>8}")
    regional_energy = []
    others = []
    for gate in sorted(gates):
        clock = activity.get(f"{gate}.CLK")
        gated = activity.get(f"{gate}.GCLK")
        enable = activity.get(f"{gate}.ENA")
        if not clock or not gated or not enable:
            raise InputError(f"no activity on the CLK, GCLK or ENA pin of {gate}")
        open_share = gated[0] / clock[0] if clock[0] else 0.0
        if unit_of(gate) not in GATE_REGIONS:
            others.append((open_share, sum(rows[gate][1:])))
            continue
        regional_energy.append(sum(rows[gate][1:3]) / clock[0] if clock[0] else 0.0)
        region = gates[gate][0]
        sums = region_sums.get(region, {})
        line(f"  {gate:<22} {region or 'none':<22} {open_share:7.1%} {enable[1]:8.1%} "
             f"{sums.get('flops', 0):6.0f} {sums.get('macros', 0):6.0f} {mw(sum(rows[gate][1:])):8.4f}")
    if others:
        line(f"  {len(others)} other clock gates inside the regions: {mw(sum(power for _, power in others)):.3f} mW, "
             f"open {sum(share for share, _ in others) / len(others):.1%} on average")
    line()

    # register groups
    groups, leaf_per_farad = register_groups(data)
    ranked = sorted(groups, key=lambda key: -groups[key]["saving"])
    line(f"  Register groups, top {TOP_GROUPS} of {len(groups)} by the clock-pin power that a gate would save")
    note("A group is a register's name without indices. change = Q toggles / (bits x cycles of the group's clock), "
         "a lower bound of how often its enable is active; busiest = the same for the bit that changes most; "
         "enable = share of bits mapped as flops with an enable; clk = clock-pin power; "
         "saving = clock-pin energy x (clock-pin toggles - 2 x cycles/s x change) over its bits, an upper bound.")
    line(f"  {'group':<44} {'clock':<10} {'bits':>5} {'enable':>6} {'change':>7} {'busiest':>7} "
         f"{'clk mW':>7} {'saving':>7}")
    for group_name in ranked[:TOP_GROUPS]:
        group = groups[group_name]
        line(f"  {group_name:<44} {'/'.join(sorted(group['clocks'])):<10} {group['bits']:5d} "
             f"{group['enable'] / group['bits']:6.0%} {group['change']:7.2%} {group['busiest']:7.2%} "
             f"{mw(group['pin_power']):7.3f} {mw(group['saving']):7.3f}")
    top_saving = sum(groups[key]["saving"] for key in ranked[:TOP_GROUPS])
    top_enable = sum(groups[key]["saving_enable"] for key in ranked[:TOP_GROUPS])
    all_saving = sum(group["saving"] for group in groups.values())
    enable_saving = sum(group["saving_enable"] for group in groups.values())
    line(f"  top {TOP_GROUPS}: {mw(top_saving):.3f} mW ({mw(top_enable):.3f} mW on bits with an enable); "
         f"all {len(groups)} groups: {mw(all_saving):.3f} mW ({mw(enable_saving):.3f} mW on bits with an enable)")
    line()
    line("  Register groups by unit")
    line(f"  {'unit':<22} {'groups':>6} {'bits':>6} {'enable':>6} {'change':>7} {'clk mW':>7} {'saving':>7} "
         f"{'on enable':>9}")
    by_unit = defaultdict(lambda: defaultdict(float))
    for group in groups.values():
        sums = by_unit["/".join(sorted(group["units"]))]
        sums["groups"] += 1
        for column in ("bits", "enable", "q", "pin_power", "saving", "saving_enable"):
            sums[column] += group[column]
    for unit in sorted(by_unit, key=lambda key: -by_unit[key]["saving"]):
        sums = by_unit[unit]
        line(f"  {unit:<22} {sums['groups']:6.0f} {sums['bits']:6.0f} {sums['enable'] / sums['bits']:6.0%} "
             f"{sums['q'] / sums['bits']:7.2%} {mw(sums['pin_power']):7.3f} {mw(sums['saving']):7.3f} "
             f"{mw(sums['saving_enable']):9.3f}")
    line()

    # estimates
    mean_gate = sum(regional_energy) / len(regional_energy) if regional_energy else 0.0
    macro_gate_cost = sum(mean_gate * macro["clock"][0] for macro in macros)
    macro_tree = sum(leaf_per_farad.get(macro["region"], 0.0) * macro["pin_cap"]
                     * max(0.0, 1 - 2 * core_frequency * macro["enable"][1] / macro["clock"][0])
                     for macro in macros if macro["clock"][0] > 0)
    line("Estimated savings on this workload (mW)")
    line(f"  {'change':<48} {'saving':>7} {'total':>7} {'cells':>7}")
    line(f"  {'as measured':<48} {'':7} {total_mw:7.2f} {cells_mw:7.2f}")
    for label, macro_part, cells_part in (
            ("(a) gate on each macro clock", macro_saving, -macro_gate_cost),
            (f"(b) gates on the top {TOP_GROUPS} register groups", 0.0, top_saving),
            ("(b) gates on all bits with an enable", 0.0, enable_saving),
            (f"(a) and (b) on the top {TOP_GROUPS} groups", macro_saving, top_saving - macro_gate_cost),
            ("(a) and (b) on all bits with an enable", macro_saving, enable_saving - macro_gate_cost)):
        saving = mw(macro_part + cells_part)
        line(f"  {label:<48} {saving:7.2f} {total_mw - saving:7.2f} {cells_mw - mw(cells_part):7.2f}")
    note(f"(a) passes each macro clock only in cycles with ce_in high. Its {len(macros)} gates cost "
         f"{mw(macro_gate_cost):.3f} mW at the regional gates' mean of {mean_gate * 1e15:.2f} fJ per CLK edge, "
         f"in the cells column. (b) counts clock-pin power alone, as an upper bound, and each gate that synthesis "
         f"infers costs about {mw(mean_gate * 2 * core_frequency) * 1e3:.1f} uW on an open core_clk.")
    note(f"Not counted: the leaf buffers whose loads a closed gate would stop, at each region's leaf power per "
         f"farad of clock pin about {mw(macro_tree):.2f} mW for (a) and up to "
         f"{mw(sum(group['tree'] for group in groups.values())):.2f} mW for (b).")
    line()

    # checks
    problems = data["problems"]
    line("Checks")
    line(f"  instances     {len(data['netlist'].instances)} in the netlist and the DEF, with the same names and "
         f"cells, {len(rows)} in instances.tsv")
    line(f"  unclassified  {len(problems)} instances, {sum(power for _, power, _ in problems) * 1e3:.4f} mW "
         f"(at most {TOLERANCE_INSTANCES} instances and {TOLERANCE_POWER_SHARE:.1%} of the total)")
    for instance, _, why in problems:
        line(f"    {instance}: {why}")
    line(f"  activity      {len(activity)} entries, {len(data['stray'])} matching no pin or port "
         f"(at most {TOLERANCE_ACTIVITY_SHARE:.1%})")
    line(f"  clock nets    {len(data['clock_odd'])} reaching a data pin or an output port "
         f"(at most {TOLERANCE_INSTANCES})")
    for net, where in data["clock_odd"]:
        line(f"    {net}: {where}")
    loose = region_sums.get("not attributed", {})
    line(f"  attribution   {loose.get('cells', 0):.0f} combinational cells feed no register, gate or port "
         f"({mw(loose.get('combinational', 0) + loose.get('leakage', 0)):.4f} mW)")
    stream.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("netlist")
    parser.add_argument("layout_def")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()
    try:
        data = analyse(arguments)
        if arguments.output:
            with open(arguments.output + ".new", "w") as stream:
                write_report(data, stream)
            os.replace(arguments.output + ".new", arguments.output)
        else:
            write_report(data, sys.stdout)
    except InputError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
