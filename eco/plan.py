"""Edits that copy the changed cones of a new synthesis netlist into a routed database."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "scan_shift"))

from chains import trace  # noqa: E402
from gates import BUFFER, CLOCK_GATE, SEQUENTIAL, TIE, Library, Netlist, placement  # noqa: E402

PREFIX = "eco_"
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SI", "SE"}
TIE_CELLS = {"1'b1": ("TIEHIx1_ASAP7_75t_R", "H"), "1'b0": ("TIELOx1_ASAP7_75t_R", "L")}


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(*words):
    return "{" + " ".join("{" + word + "}" for word in words) + "}"


def unit(name):
    return name.split(".")[0]


def stage_pair(first, second):
    return "stage1_q" in first and second == first.replace("stage1_q", "stage2_q")


class Plan:
    def __init__(self, new, layout, library):
        self.new = new
        self.layout = layout
        self.library = library
        self.cells = {}
        self.nets = {}
        self.connections = []
        self.reconnections = []
        self.copied = set()
        self.ties = 0
        self.new_registers = {}

    # points
    def data_pins(self, netlist, name):
        cell, pins = netlist.instances[name]
        if CLOCK_GATE.match(cell):
            return ["ENA"]
        return [pin for pin in pins if not self.library.is_output(cell, pin)
                and pin not in CLOCK_PINS | SCAN_PINS]

    def gone_loads(self, gone):
        """Points of the database that still read a register that is gone."""
        found = set()
        seen = set()
        work = []
        for name in gone:
            cell, pins = self.layout.instances[name]
            work += [net for pin, net in pins.items() if self.library.is_output(cell, pin)]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.layout.loads.get(net, []):
                if not name:
                    if not pin.startswith("scan_out"):
                        found.add(("port", pin, None))
                    continue
                cell, pins = self.layout.instances[name]
                if name in gone or pin in CLOCK_PINS | SCAN_PINS:
                    continue
                if SEQUENTIAL.match(cell) or cell in self.library.blocks:
                    if CLOCK_GATE.match(cell) or SEQUENTIAL.match(cell):
                        found.add(("data", name, None))
                    else:
                        found.add(("pin", name, pin))
                    continue
                work += [out for out_pin, out in pins.items() if self.library.is_output(cell, out_pin)]
        return found

    # cones
    def port_ref(self, port):
        """The net that the database's logic reads for an input port, behind its input buffer."""
        net = self.layout.find(port)
        loads = self.layout.loads.get(net, [])
        if len(loads) == 1 and loads[0][0]:
            name = loads[0][0]
            cell, pins = self.layout.instances[name]
            if BUFFER.match(cell):
                return ("pin", name, "Y")
        return ("port", port, None)

    def tie(self, value):
        self.ties += 1
        name = f"{PREFIX}tie_{self.ties}"
        cell, pin = TIE_CELLS[value]
        self.cells[name] = cell
        self.nets[name] = True
        self.connections.append((name, pin, ("new", name, None)))
        return ("new", name, None)

    def ref(self, net):
        """Where a net of the new netlist comes from in the patched database."""
        net = self.new.find(net)
        if net in TIE_CELLS:
            return self.tie(net)
        found = self.new.driver(net)
        if found is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        name, pin = found
        if not name:
            return self.port_ref(pin)
        cell, pins = self.new.instances[name]
        match = TIE.match(cell)
        if match:
            return self.tie("1'b1" if match.group(1) == "HI" else "1'b0")
        if CLOCK_GATE.match(cell):
            raise SystemExit(f"a data cone reaches the clock gate {name}")
        if name in self.new_registers:
            return ("new", self.new_registers[name], None)
        if SEQUENTIAL.match(cell) or cell in self.library.blocks:
            if name not in self.layout.instances:
                raise SystemExit(f"{name} is in the new netlist and not in the database")
            return ("pin", name, pin)
        self.copy(name)
        return ("new", PREFIX + net.lstrip("_"), None)

    def copy(self, name):
        """Copies a gate of the new netlist and, depth first, the gates behind it."""
        stack = [name]
        while stack:
            name = stack[-1]
            if name in self.copied:
                stack.pop()
                continue
            cell, pins = self.new.instances[name]
            pending = []
            for pin, net in pins.items():
                if self.library.is_output(cell, pin):
                    continue
                found = self.new.driver(net)
                if found and found[0] and found[0] not in self.copied and self.combinational(found[0]):
                    pending.append(found[0])
            if pending:
                stack += pending
                continue
            stack.pop()
            self.copied.add(name)
            copy = PREFIX + name.lstrip("_")
            self.cells[copy] = cell
            for pin, net in pins.items():
                if self.library.is_output(cell, pin):
                    net_name = PREFIX + self.new.find(net).lstrip("_")
                    self.nets[net_name] = True
                    self.connections.append((copy, pin, ("new", net_name, None)))
                else:
                    self.connections.append((copy, pin, self.ref(net)))

    def combinational(self, name):
        cell = self.new.instances[name][0]
        return not (SEQUENTIAL.match(cell) or TIE.match(cell) or cell in self.library.blocks)

    def point(self, kind, name, pin):
        """Connects a changed point, or a new register's inputs, to its cone."""
        if kind == "port":
            net = self.new.find(name)
            found = self.layout.driver(self.layout.find(name))
            if not found or not found[0] or not BUFFER.match(self.layout.instances[found[0]][0]):
                raise SystemExit(f"output port {name} has no buffer in the database")
            self.reconnections.append((found[0], "A", self.ref(net), f"port {name}"))
            return
        pins = [pin] if pin else self.data_pins(self.new, name)
        for pin in pins:
            net = self.new.instances[name][1][pin]
            target = self.new_registers.get(name)
            if target:
                self.connections.append((name, pin, self.ref(net)))
            else:
                self.reconnections.append((name, pin, self.ref(net), f"{kind} {name}"))


def clock_leaves(layout):
    """Clock nets at register pins, with their root and the registers on each."""
    leaves = {}
    for name, (cell, pins) in layout.instances.items():
        if SEQUENTIAL.match(cell) and not CLOCK_GATE.match(cell) and "CLK" in pins:
            leaves.setdefault(pins["CLK"], []).append(name)
    return {net: (layout.clock_root(net), names) for net, names in leaves.items()}


def neighbours(netlist, name, library):
    """Registers, macros and ports that a register reads through logic, or that read it."""
    found = set()
    for direction in ("in", "out"):
        cell, pins = netlist.instances[name]
        work = [net for pin, net in pins.items()
                if (direction == "out") == library.is_output(cell, pin) and pin not in CLOCK_PINS]
        seen = set()
        while work and len(seen) < 2000:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if direction == "in":
                found_driver = netlist.driver(net)
                steps = [found_driver] if found_driver else []
            else:
                steps = netlist.loads.get(net, [])
            for other, pin in steps:
                if not other:
                    found.add(pin)
                    continue
                other_cell, other_pins = netlist.instances[other]
                if SEQUENTIAL.match(other_cell) or other_cell in library.blocks:
                    found.add(other)
                else:
                    work += [n for p, n in other_pins.items()
                             if (direction == "out") == library.is_output(other_cell, p)]
    found.discard(name)
    return found


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    """Nearest of a set of placed names."""

    def __init__(self, places, size=5000):
        self.size = size
        self.cells = {}
        self.places = places
        for name, (x, y) in sorted(places.items()):
            self.cells.setdefault((x // size, y // size), []).append(name)

    def nearest(self, point, allowed):
        column, row = int(point[0] // self.size), int(point[1] // self.size)
        best = None
        for ring in range(1000):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for name in self.cells.get((i, j), []):
                        if name in allowed:
                            found = (distance(point, self.places[name]), name)
                            if best is None or found < best:
                                best = found
            if best and best[0] < ring * self.size:
                break
        return best[1] if best else None


def read_points(path):
    points = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        status, kind, name = words[:3]
        pin = words[3] if len(words) > 3 else None
        points.append((status, kind, name, pin))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesis netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--layout-def", required=True, help="DEF written from the routed database")
    parser.add_argument("--points", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.lef)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)
    plan = Plan(new, layout, library)

    points = read_points(arguments.points)
    added = [name for status, kind, name, _ in points if status == "new"]
    gone = [name for status, kind, name, _ in points if status == "gone"]
    renamed = [(name, pin) for status, kind, name, pin in points if status == "renamed"]
    changed = {(kind, name, pin) for status, kind, name, pin in points if status not in ("new", "gone", "renamed")}
    plan.renamed = renamed
    for old, name in renamed:
        layout.rename(old, name)
    plan.gone = gone
    for name in gone:
        if name not in layout.instances:
            raise SystemExit(f"register {name} is gone from the new netlist and not in the database")
    for name in added:
        if name in layout.instances:
            raise SystemExit(f"new register {name} is already in the database")

    # points that still read a register that is gone
    read_gone = plan.gone_loads(set(gone)) - changed
    changed |= read_gone

    # new registers, which eco/patch.tcl makes scan twins of their masters
    for name in added:
        cell, pins = new.instances[name]
        if "QN" not in pins:
            raise SystemExit(f"new register {name} is a {cell}, which has no scan twin")
        plan.new_registers[name] = PREFIX + new.find(pins["QN"]).lstrip("_")
        plan.nets[plan.new_registers[name]] = True
        plan.connections.append((name, "QN", ("new", plan.new_registers[name], None)))

    for kind, name, pin in sorted(changed, key=lambda point: (point[0], point[1], point[2] or "")):
        plan.point(kind, name, pin)
    for name in added:
        plan.point("data", name, None)

    # A new register's first place is the mean of what it connects to, so
    # that it takes a clock leaf and a place in a chain near there.
    places = placement(arguments.layout_def)
    for old, name in renamed:
        places[name] = places.pop(old)
    anchors = {name: neighbours(new, name, library) for name in added}
    estimate = {}
    for _ in range(4):
        for name in added:
            spots = [places[other] for other in sorted(anchors[name]) if other in places]
            spots += [estimate[other] for other in sorted(anchors[name]) if other in estimate]
            if spots:
                estimate[name] = mean(spots)
    for name in added:
        if name not in estimate:
            estimate[name] = mean([place for other, place in places.items() if unit(other) == unit(name)])

    # The clock leaf is the nearest of the register's root that clocks its
    # unit and has room, up to the most sinks that a leaf of that root has.
    leaves = clock_leaves(layout)
    room = {}
    for net, (root, names) in leaves.items():
        room[root] = max(room.get(root, 0), len(layout.loads[net]))
    sinks = {net: len(layout.loads[net]) for net in leaves}
    centres = {net: mean([places[other] for other in names if other in places]) for net, (_, names) in leaves.items()}
    clock_of = {}
    for name in added:
        root = new.clock_root(new.instances[name][1]["CLK"])
        candidates = [net for net, (leaf_root, names) in leaves.items()
                      if leaf_root == root and any(unit(other) == unit(name) for other in names)]
        if not candidates:
            raise SystemExit(f"no clock leaf of {root} clocks registers of {unit(name)} for {name}")
        free = [net for net in candidates if sinks[net] < room[root]] or candidates
        net = min(free, key=lambda net: (distance(estimate[name], centres[net]), net))
        sinks[net] += 1
        clock_of[name] = (net, leaves[net][1][0])
        plan.connections.append((name, "CLK", ("pin", leaves[net][1][0], "CLK")))

    # scan chains of the database
    count = layout.ports["scan_in"][1][0] + 1
    chains = []
    for index in range(count):
        flops, _ = trace(layout, index)
        domain = layout.clock_root(layout.instances[flops[0]][1]["CLK"])[0]
        end = layout.driver(layout.find(f"scan_out[{index}]"))
        end_sink = ("pin", end[0], "A") if end and end[0] and BUFFER.match(layout.instances[end[0]][0]) \
            else ("port", f"scan_out[{index}]", None)
        chains.append({"index": index, "domain": domain, "before": list(flops), "end": end_sink,
                       "start": ("pin", flops[0], "SI")})

    # registers that are gone leave their chain
    gone_set = set(gone)
    for chain in chains:
        chain["flops"] = [name for name in chain["before"] if name not in gone_set]
    chained = {name for chain in chains for name in chain["before"]}
    if not gone_set <= chained:
        raise SystemExit(f"registers gone and in no chain: {sorted(gone_set - chained)[:5]}")

    # A new register joins the chain of its domain ahead of the nearest
    # flop, and new registers ahead of one flop go in order of distance from
    # the flop before.
    ahead = {}
    allowed = {}
    grids = {}
    for name in added:
        domain = new.clock_root(new.instances[name][1]["CLK"])[0]
        if domain not in allowed:
            allowed[domain] = set()
            for chain in chains:
                if chain["domain"] == domain:
                    flops = chain["flops"]
                    allowed[domain].update(other for position, other in enumerate(flops)
                                           if not (position and stage_pair(flops[position - 1], other)))
            grids[domain] = Grid({other: places[other] for other in allowed[domain]})
        if not allowed[domain]:
            raise SystemExit(f"no scan chain on {domain} for {name}")
        after = grids[domain].nearest(estimate[name], allowed[domain])
        ahead.setdefault(after, []).append(name)
    for chain in chains:
        order = []
        previous = places.get(f"scan_in[{chain['index']}]", (0, 0))
        for name in chain["flops"]:
            order += sorted(ahead.get(name, []), key=lambda other: (distance(previous, estimate[other]), other))
            order.append(name)
            previous = places[name]
        chain["flops"] = order

    # The chains of a domain were cut from one order by place, so their
    # boundaries move to keep the lengths within the spread they had.
    for domain in sorted({chain["domain"] for chain in chains}):
        group = [chain for chain in chains if chain["domain"] == domain]
        lengths = [len(chain["before"]) for chain in group]
        targets = list(lengths)
        change = sum(len(chain["flops"]) for chain in group) - sum(lengths)
        while change:
            pick = min(range(len(targets)), key=lambda i: targets[i]) if change > 0 \
                else max(range(len(targets)), key=lambda i: targets[i])
            targets[pick] += 1 if change > 0 else -1
            change += -1 if change > 0 else 1
        order = [name for chain in group for name in chain["flops"]]
        start = 0
        for chain, target in zip(group, targets):
            stop = start + target if chain is not group[-1] else len(order)
            while 0 < stop < len(order) and stage_pair(order[stop - 1], order[stop]):
                stop += 1
            chain["flops"] = order[start:stop]
            start = stop

    for chain in chains:
        flops = chain["flops"]
        if flops and "stage1_q" in flops[-1]:
            raise SystemExit(f"chain {chain['index']} would end on the synchronizer stage {flops[-1]}")
        for first, second in zip(flops, flops[1:]):
            if "stage1_q" in first and not stage_pair(first, second):
                raise SystemExit(f"chain {chain['index']}: {first} is not followed by its second stage")

    # links of the chains that differ from the database's, each a sink and
    # the source that it now takes: a flop's output or the chain's scan input
    links = []
    for chain in chains:
        old = {}
        sinks = [("pin", name, "SI") for name in chain["before"]] + [chain["end"]]
        sources = [("start", chain["index"])] + [("flop", name) for name in chain["before"]]
        for sink, source in zip(sinks, sources):
            old[sink] = source
        sinks = [("pin", name, "SI") for name in chain["flops"]] + [chain["end"]]
        sources = [("start", chain["index"])] + [("flop", name) for name in chain["flops"]]
        for sink, source in zip(sinks, sources):
            if sink[1] in plan.new_registers or old.get(sink) != source:
                links.append((sink, source, chain))

    # scan_en comes from the nearest net of its tree with room, up to the
    # most scan flops that one net has now
    enables = {}
    for name, (cell, pins) in layout.instances.items():
        if cell.startswith("SDF") and "SE" in pins and name in places:
            enables.setdefault(pins["SE"], []).append(name)
    enable_room = max(len(names) for names in enables.values())
    enable_loads = {net: len(names) for net, names in enables.items()}
    enable_centres = {net: mean([places[other] for other in names]) for net, names in enables.items()}
    enable_of = {}
    for name in added:
        free = [net for net in enables if enable_loads[net] < enable_room] or list(enables)
        net = min(free, key=lambda net: (distance(estimate[name], enable_centres[net]), net))
        enable_loads[net] += 1
        enable_of[name] = net
        plan.connections.append((name, "SE", ("pin", enables[net][0], "SE")))
    for chain in chains:
        chain["added"] = [name for name in chain["flops"] if name in plan.new_registers]

    write_edits(arguments.edits, plan, links)
    write_report(arguments.report, plan, points, read_gone, added, gone, clock_of, enable_of, chains, links)


def ref_words(ref):
    kind, name, pin = ref
    if kind == "pin":
        return tcl(kind, odb_name(name), pin)
    if kind == "port":
        return tcl(kind, name)
    return tcl(kind, odb_name(name))


def write_edits(path, plan, links):
    with open(path, "w") as out:
        out.write("set eco_renames {\n")
        for old, name in plan.renamed:
            out.write(f"  {tcl(odb_name(old), odb_name(name))}\n")
        out.write("}\n\nset eco_registers {\n")
        for name in plan.new_registers:
            out.write(f"  {tcl(odb_name(name), plan.new.instances[name][0])}\n")
        out.write("}\n\nset eco_cells {\n")
        for name, cell in plan.cells.items():
            out.write(f"  {tcl(odb_name(name), cell)}\n")
        out.write("}\n\nset eco_nets {\n")
        for name in plan.nets:
            out.write(f"  {{{odb_name(name)}}}\n")
        out.write("}\n\nset eco_connections {\n")
        for name, pin, ref in plan.connections:
            out.write(f"  {{{{{odb_name(name)}}} {{{pin}}} {ref_words(ref)}}}\n")
        out.write("}\n\nset eco_reconnections {\n")
        for name, pin, ref, point in plan.reconnections:
            out.write(f"  {{{{{odb_name(name)}}} {{{pin}}} {ref_words(ref)} {{{point}}}}}\n")
        out.write("}\n\nset eco_gone {\n")
        for name in plan.gone:
            out.write(f"  {{{odb_name(name)}}}\n")
        out.write("}\n\nset eco_links {\n")
        for sink, source, chain in links:
            if source[0] == "start":
                source_ref = chain["start"]
            elif source[1] in plan.new_registers:
                source_ref = ("new", plan.new_registers[source[1]], None)
            else:
                source_ref = ("pin", source[1], "QN")
            out.write(f"  {{{ref_words(sink)} {ref_words(source_ref)} {chain['index']}}}\n")
        out.write("}\n")


def write_report(path, plan, points, read_gone, added, gone, clock_of, enable_of, chains, links):
    kinds = Counter((status, kind) for status, kind, _, _ in points)
    with open(path, "w") as out:
        out.write("points\n")
        for (status, kind), number in sorted(kinds.items()):
            out.write(f"  {status:10} {kind:9} {number}\n")
        out.write(f"  {'reads':10} {'gone':9} {len(read_gone)}\n\n")
        cells = Counter(plan.cells.values())
        out.write(f"cells copied from the new netlist: {len(plan.copied)}, tie cells {plan.ties}\n")
        for cell, number in cells.most_common():
            out.write(f"  {cell:28} {number}\n")
        out.write(f"\npins moved to a new cone: {len(plan.reconnections)}\n")
        for name, pin, ref, point in plan.reconnections:
            out.write(f"  {name}/{pin}\n")
        chain_of = {name: chain["index"] for chain in chains for name in chain["added"]}
        out.write(f"\nnew registers: {len(added)}\n")
        for name in added:
            out.write(f"  {name}  chain {chain_of[name]}  clock {clock_of[name][0]}  scan_en {enable_of[name]}\n")
        out.write(f"\nregisters renamed, as synthesis infers another kind of flop: {len(plan.renamed)}\n")
        for old, name in plan.renamed:
            out.write(f"  {old}  now {name}\n")
        out.write(f"\nregisters gone: {len(gone)}\n")
        before = {name: chain["index"] for chain in chains for name in chain["before"]}
        for name in gone:
            out.write(f"  {name}  chain {before[name]}\n")
        out.write(f"\nscan chains, {len(links)} links changed\n")
        for chain in chains:
            out.write(f"  chain {chain['index']} on {chain['domain']}: {len(chain['before'])} flops before,"
                      f" {len(chain['flops'])} after\n")


if __name__ == "__main__":
    main()
