# python3 compare.py OLD NEW DESIGN
# Lists what differs between the hand-off views of two layouts, each folder
# holding views/ and views_work/ as make views leaves them.
import re
import sys

old_results, new_results, design = sys.argv[1:4]
old_dir = old_results + "/views"
new_dir = new_results + "/views"
corners = ("SS", "TT", "FF")


def read(folder, name):
    with open("%s/%s" % (folder, name)) as handle:
        return handle.read()


def line(section, text):
    print("%-10s %s" % (section, text))


def listed(names, count=4):
    return ", ".join(names[:count]) + (", ..." if len(names) > count else "")


# abstract
def abstract(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M).group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", macro).groups()
    pins = {}
    antenna = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro, re.S | re.M):
        shapes = [row.strip() for row in body.splitlines() if not row.strip().startswith("ANTENNA")]
        pins[name] = shapes
        areas = dict(re.findall(r"ANTENNA(GATE|DIFF)AREA (\S+) ;", body))
        antenna[name] = (float(areas.get("GATE", 0)), float(areas.get("DIFF", 0)))
    obstructions = re.search(r"^  OBS\n(.*?)^  END", macro, re.S | re.M).group(1)
    return size, pins, antenna, obstructions


old_size, old_pins, old_antenna, old_obstructions = abstract(read(old_dir, design + ".lef"))
new_size, new_pins, new_antenna, new_obstructions = abstract(read(new_dir, design + ".lef"))
line("abstract", "outline %s x %s um against %s x %s um" % (new_size + old_size))
only_old = sorted(set(old_pins) - set(new_pins))
only_new = sorted(set(new_pins) - set(old_pins))
moved = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name] != new_pins[name])
line("abstract", "%d pins against %d, %d only in the old, %d only in the new, %d with other direction, use, layer or shapes%s"
     % (len(new_pins), len(old_pins), len(only_old), len(only_new), len(moved),
        "" if not (only_old or only_new or moved) else ": " + listed(only_old + only_new + moved)))
line("abstract", "obstructions %s" % ("the same" if old_obstructions == new_obstructions else "differ"))
for index, kind in enumerate(("ANTENNAGATEAREA", "ANTENNADIFFAREA")):
    changed = sorted((new_antenna[name][index] - old_antenna[name][index], name)
                     for name in set(old_antenna) & set(new_antenna)
                     if abs(new_antenna[name][index] - old_antenna[name][index]) > 1e-9)
    text = "%s differs on %d pins" % (kind, len(changed))
    if changed:
        text += ": " + listed(["%s %.6f to %.6f um2" % (name, old_antenna[name][index], new_antenna[name][index])
                               for _, name in sorted(changed, key=lambda item: -abs(item[0]))])
    line("antenna", text)


# netlists
def netlist(text):
    header = re.split(r"^\s*wire\b", text, maxsplit=1, flags=re.M)[0]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header, re.M)
    cells = {}
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[master] = cells.get(master, 0) + 1
    return [(direction, width.strip(), name) for direction, width, name in ports], cells


def classes(cells):
    counts = {"registers": 0, "clock gates": 0, "fill, decap and taps": 0, "macros": 0, "other cells": 0}
    for master, count in cells.items():
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            counts["registers"] += count
        elif master.startswith("ICG"):
            counts["clock gates"] += count
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            counts["fill, decap and taps"] += count
        elif master.startswith("fakeram"):
            counts["macros"] += count
        else:
            counts["other cells"] += count
    return counts


for name in (design + "_synth.v", design + ".v"):
    old_ports, old_cells = netlist(read(old_dir, name))
    new_ports, new_cells = netlist(read(new_dir, name))
    line("netlist", "%s: %d ports against %d, %s" % (name, len(new_ports), len(old_ports),
                                                   "the same names, directions and widths" if old_ports == new_ports else "differ"))
    old_classes = classes(old_cells)
    new_classes = classes(new_cells)
    line("netlist", "%s: %d instances against %d, %s" % (
        name, sum(new_cells.values()), sum(old_cells.values()),
        ", ".join("%s %+d" % (kind, new_classes[kind] - old_classes[kind]) for kind in old_classes)))


# timing views
def liberty(text):
    templates = dict(re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S))
    tables = {}
    capacitance = {}
    directions = {}
    pin = None
    group = None
    table = None
    values = []
    count = 0
    for row in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', row)
        if match:
            pin = match.group(1)
            count = 0
            continue
        if pin and group is None and table is None:
            match = re.match(r"\s*capacitance : (\S+);", row)
            if match:
                capacitance[pin] = float(match.group(1))
            match = re.match(r"\s*direction : (\w+);", row)
            if match:
                directions[pin] = match.group(1)
            if re.match(r"\s*clock : true;", row):
                directions[pin] = "clock"
        if re.match(r"\s*timing\(\) \{", row):
            count += 1
            group = {"index": count, "related": "", "type": "", "early": False}
        elif group is not None and table is None and re.match(r'\s*related_pin : "([^"]+)"', row):
            group["related"] = re.match(r'\s*related_pin : "([^"]+)"', row).group(1)
        elif group is not None and table is None and re.match(r"\s*timing_type : (\w+)", row):
            group["type"] = re.match(r"\s*timing_type : (\w+)", row).group(1)
        elif group is not None and table is None and re.match(r"\s*sdf_cond :", row):
            group["early"] = True
        elif group is not None and table is None and re.match(r"\s*(\w+)\((\w+)\) \{", row):
            table, template = re.match(r"\s*(\w+)\((\w+)\) \{", row).groups()
            values = []
        elif table is not None and re.match(r"\s*\}", row):
            body = templates.get(template, "")
            indices = [[float(value) for value in index.split(",")] for index in re.findall(r"index_\d\(\"([^\"]*)\"\)", body)]
            variables = re.findall(r"variable_\d : (\w+);", body)
            tables[(pin, group["related"], group["type"], group["early"], group["index"], table)] = (indices, values, variables)
            table = None
        elif table is not None:
            values += [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", re.sub(r"values|template_\d+", "", row))]
        elif group is not None and re.match(r"\s*\}", row):
            group = None
    return tables, capacitance, directions


# A table is read between its breakpoints and linearly beyond them, as a
# timer reads it. Two layouts' views have other breakpoints, so each new
# table is read at the old table's points before the values are compared.
def segment(axis, value):
    if len(axis) < 2:
        return 0, 0.0
    low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def look_up(indices, values, point):
    if not indices:
        return values[0]
    if len(indices) == 1:
        low, fraction = segment(indices[0], point[0])
        if len(values) == 1:
            return values[0]
        return values[low] + fraction * (values[low + 1] - values[low])
    columns = len(indices[1])
    row, row_fraction = segment(indices[0], point[0])
    column, column_fraction = segment(indices[1], point[1])
    def at(i, j):
        return values[i * columns + j]
    near = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    far = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return near + row_fraction * (far - near)


def points(indices):
    if not indices:
        return [()]
    if len(indices) == 1:
        return [(value,) for value in indices[0]]
    return [(first, second) for first in indices[0] for second in indices[1]]


def table_change(old, new):
    old_indices, old_values = old[:2]
    new_indices, new_values = new[:2]
    if len(old_indices) != len(new_indices):
        return float("nan")
    differences = [look_up(new_indices, new_values, point) - look_up(old_indices, old_values, point)
                   for point in points(old_indices)]
    return max(differences, key=abs) if differences else 0.0


def port_group(port):
    group = re.sub(r"\[\d+\]$", "", port)
    if group.endswith("_rst_n"):
        return group
    return "link" if group.startswith("link_") else "scan" if group.startswith("scan_") else \
        "axi and cmd" if re.match(r"(axi_|cmd_|irq)", group) else group


# Port arcs are also read at one point: 20 ps at the clock and data pins,
# near what the ports' driving buffer gives, and the 10 fF load of an output.
operating_point = {"related_pin_transition": 20.0, "constrained_pin_transition": 20.0,
                   "input_net_transition": 20.0, "total_output_net_capacitance": 10.0}


def port_arcs(tables):
    arcs = {}
    for (pin, related, kind, early, index, table), (indices, values, variables) in tables.items():
        if re.match(r"^(rising|falling)_edge$", kind) and table.startswith("cell_"):
            label = "clock to output, %s" % ("early" if early else "late")
        elif re.match(r"^(setup|hold)_", kind):
            label = kind.split("_")[0]
        elif re.match(r"^(min|max)_clock_tree_path$", kind):
            label = "clock tree, %s" % ("early" if kind.startswith("min") else "late")
        else:
            continue
        value = look_up(indices, values, [operating_point[variable] for variable in variables])
        arcs.setdefault((pin if label.startswith("clock tree") else port_group(pin), label), []).append(value)
    return arcs


arc_kinds = (("setup and hold", r"^(setup|hold)_"), ("clock to output", r"^(rising|falling)_edge$"),
             ("clock tree", r"^(min|max)_clock_tree_path$"), ("clock pin", r"^(min_pulse_width|minimum_period)$"))
for corner in corners:
    name = "%s_func_%s.lib" % (design, corner)
    old_tables, old_capacitance, old_directions = liberty(read(old_dir, name))
    new_tables, new_capacitance, new_directions = liberty(read(new_dir, name))
    only = len(set(old_tables) ^ set(new_tables))
    line("liberty", "%s: %d tables against %d, %d in one only" % (name, len(new_tables), len(old_tables), only))
    for kind, pattern in arc_kinds:
        keys = [key for key in set(old_tables) & set(new_tables) if re.match(pattern, key[2])]
        changes = sorted(((table_change(old_tables[key], new_tables[key]), key) for key in keys),
                         key=lambda item: item[0] if item[0] == item[0] else float("inf"))
        moved = [item for item in changes if not abs(item[0]) <= 0.05]
        text = "%s: %d of %d %s tables differ by more than 0.05 ps at the old points" % (name, len(moved), len(keys), kind)
        if moved:
            text += ", from %+.2f ps (%s %s %s) to %+.2f ps (%s %s %s)" % (
                changes[0][0], changes[0][1][0], changes[0][1][2], changes[0][1][5],
                changes[-1][0], changes[-1][1][0], changes[-1][1][2], changes[-1][1][5])
        line("liberty", text)
    capacitance = sorted(((new_capacitance[pin] - old_capacitance[pin], pin)
                          for pin in set(old_capacitance) & set(new_capacitance)
                          if abs(new_capacitance[pin] - old_capacitance[pin]) > 1e-6), key=lambda item: -abs(item[0]))
    line("liberty", "%s: pin capacitance differs on %d pins%s" % (
        name, len(capacitance), "" if not capacitance else ", most " + listed(["%s %+.4f fF" % (pin, change) for change, pin in capacitance], 3)))
    old_arcs = port_arcs(old_tables)
    new_arcs = port_arcs(new_tables)
    for key in sorted(set(old_arcs) & set(new_arcs)):
        line("liberty", "%s: %s %s at the operating point, %.1f to %.1f ps against %.1f to %.1f ps" % (
            name, key[0], key[1], min(new_arcs[key]), max(new_arcs[key]), min(old_arcs[key]), max(old_arcs[key])))
    for pin in sorted(pin for pin, direction in new_directions.items() if direction == "clock" and pin in old_capacitance):
        line("liberty", "%s: %s pin capacitance %.2f fF against %.2f fF" % (name, pin, new_capacitance[pin], old_capacitance[pin]))
    for direction in ("input", "output"):
        old_pins = [value for pin, value in old_capacitance.items() if old_directions.get(pin) == direction]
        new_pins = [value for pin, value in new_capacitance.items() if new_directions.get(pin) == direction]
        line("liberty", "%s: %s pin capacitance %.2f to %.2f fF against %.2f to %.2f fF" % (
            name, direction, min(new_pins), max(new_pins), min(old_pins), max(old_pins)))


# Port slacks of the final netlist, which the read-back holds each view to.
def port_slacks(folder, corner):
    slacks = {}
    with open("%s/views_work/ports_func_%s.txt" % (folder, corner)) as handle:
        for row in handle:
            port, direction, setup, hold = row.split()[:4]
            group = port_group(port)
            for check, value in (("setup", setup), ("hold", hold)):
                if value != "none":
                    slacks[(port, direction, group, check)] = float(value)
    return slacks


for corner in corners:
    old_slacks = port_slacks(old_results, corner)
    new_slacks = port_slacks(new_results, corner)
    common = set(old_slacks) & set(new_slacks)
    differences = sorted(((new_slacks[key] - old_slacks[key], key) for key in common), key=lambda item: item[0])
    moved = [item for item in differences if abs(item[0]) >= 1.0]
    text = "%s: %d port checks against %d, %d in one only, %d move by 1 ps or more" % (
        corner, len(new_slacks), len(old_slacks), len(set(old_slacks) ^ set(new_slacks)), len(moved))
    if moved:
        text += ", most %s" % listed(["%s %s %+.1f ps" % (key[0], key[3], change)
                                      for change, key in sorted(moved, key=lambda item: -abs(item[0]))], 3)
    line("ports", text)
    for group in sorted(set(key[2] for key in common)):
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                keys = [key for key in common if key[1:] == (direction, group, check)]
                if keys:
                    worst_old = min(keys, key=lambda key: old_slacks[key])
                    worst_new = min(keys, key=lambda key: new_slacks[key])
                    line("ports", "%s: worst %s slack of the %s %ss %.1f ps (%s) against %.1f ps (%s)" % (
                        corner, check, group, direction, new_slacks[worst_new], worst_new[0],
                        old_slacks[worst_old], worst_old[0]))


# port budgets at the block's pins
def budgets(text):
    notes = dict((match[1], float(match[2])) for match in re.findall(r"^# ((.*?) ([-0-9.]+) ps)$", text, re.M))
    delays = {}
    for direction, value, options in re.findall(r"^set_(input|output)_delay (\S+) (.*)$", text, re.M):
        delays[(direction, options)] = float(value)
    return notes, delays


for corner in corners:
    name = "%s_func_%s.sdc" % (design, corner)
    old_notes, old_delays = budgets(read(old_dir, name))
    new_notes, new_delays = budgets(read(new_dir, name))
    for note in old_notes:
        if note in new_notes:
            line("budgets", "%s: %s %.1f ps against %.1f ps" % (name, note, new_notes[note], old_notes[note]))
    differences = [new_delays[key] - old_delays[key] for key in set(old_delays) & set(new_delays)]
    largest = max(differences, key=abs) if differences else 0.0
    line("budgets", "%s: %d port delays against %d, %d in one only, %d differ by more than 0.05 ps, most by %+.2f ps" % (
        name, len(new_delays), len(old_delays), len(set(old_delays) ^ set(new_delays)),
        sum(1 for difference in differences if abs(difference) > 0.05), largest))


# mode constraints
# The port budgets name a reference register, which the comparison counts
# apart from the values.
reference = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
for mode in ("func", "shift"):
    name = "%s_%s.sdc" % (design, mode)
    old_lines = [row for row in read(old_dir, name).splitlines() if not row.startswith("#")]
    new_lines = [row for row in read(new_dir, name).splitlines() if not row.startswith("#")]
    old_plain = set(reference.sub("", row) for row in old_lines)
    new_plain = set(reference.sub("", row) for row in new_lines)
    old_references = sorted(set(sum((reference.findall(row) for row in old_lines), [])))
    new_references = sorted(set(sum((reference.findall(row) for row in new_lines), [])))
    line("sdc", "%s: %d lines against %d, %d only in the old and %d only in the new, %d and %d without their reference pins" % (
        name, len(new_lines), len(old_lines), len(set(old_lines) - set(new_lines)), len(set(new_lines) - set(old_lines)),
        len(old_plain - new_plain), len(new_plain - old_plain)))
    if old_references != new_references:
        line("sdc", "%s: reference pins %s against %s" % (name, listed(new_references), listed(old_references)))


# clock report
def clocks(text):
    trees = {}
    gates = {}
    lower = {}
    blocks = text.split("\n\n", 3)
    for row in blocks[0].splitlines()[2:]:
        fields = re.split(r"\s{2,}", row.strip())
        if len(fields) >= 8:
            trees[tuple(fields[:4])] = fields[4:9]
    for row in blocks[1].splitlines()[2:]:
        fields = re.split(r"\s{2,}", row.strip())
        if len(fields) >= 9:
            gates[tuple(fields[:3])] = fields[3:9]
        elif row.strip():
            gates[row.split(":")[0]] = [row.split(":", 1)[1].strip()]
    if len(blocks) > 2 and blocks[2].startswith("gates below"):
        for row in blocks[2].splitlines()[2:]:
            fields = re.split(r"\s{2,}", row.strip())
            if len(fields) >= 10:
                lower[tuple(fields[:4])] = fields[4:10]
    return trees, gates, lower


old_trees, old_gates, old_lower = clocks(read(old_dir, design + "_clocks.rpt"))
new_trees, new_gates, new_lower = clocks(read(new_dir, design + "_clocks.rpt"))
def pair(new, old):
    return "%s, as before" % new if new == old else "%s against %s" % (new, old)


line("clocks", "mode, clock, root, region: sinks, SS insertion, SS skew, FF insertion, FF skew, new against old")
for key in sorted(set(old_trees) | set(new_trees)):
    line("clocks", "%s: %s" % (" ".join(key), pair(" ".join(new_trees.get(key, ["none"])), " ".join(old_trees.get(key, ["none"])))))
line("gates", "mode, gate, region: flops, share, SS slack, SS clock, FF slack, FF clock, new against old")
for key in sorted(set(old_gates) | set(new_gates), key=str):
    label = " ".join(key) if isinstance(key, tuple) else key
    line("gates", "%s: %s" % (label, pair(" ".join(new_gates.get(key, ["none"])), " ".join(old_gates.get(key, ["none"])))))
line("gates", "mode, level, root, region: gates, flops, SRAMs, SS slack, FF slack, worst gate, new against old")
for key in sorted(set(old_lower) | set(new_lower)):
    line("gates", "%s: %s" % (" ".join(key), pair(" ".join(new_lower.get(key, ["none"])), " ".join(old_lower.get(key, ["none"])))))


# read-back figures
def figures(text):
    found = {}
    for row in text.splitlines():
        match = re.match(r"(?:note|PASS|FAIL)  (\w+ (?:\w+ )?(?:constraints|liberty))  (worst setup .*|\d+ port checks within .*)$", row)
        if match:
            found[match.group(1)] = match.group(2)
    return found


old_figures = figures(read(old_dir, design + "_readback.rpt"))
new_figures = figures(read(new_dir, design + "_readback.rpt"))
for key in sorted(set(old_figures) | set(new_figures)):
    line("readback", "%s: %s" % (key, pair(new_figures.get(key, "none"), old_figures.get(key, "none"))))
