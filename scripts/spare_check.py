#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF against the group table of the flow.

usage: spare_check.py DEF --lefs LEF... --cells flow/spare_cells.tcl --report FILE
"""
import argparse
import collections
import re
import sys

REACH_UM = 25.0
REGION_RADIUS_UM = 12.5
CHANNEL_UM = 16.8
PIN_BAND_UM = 4.2
SHARE_LIMITS = (1.0, 2.5)

REGION_NAMES = ["link", "buffer banks", "transaction and TRB", "DMA", "core_clk ungated", "link_clk", "fabric_clk",
                "feeds no register"]
NO_REGISTER = REGION_NAMES[-1]
REGIONAL_GATES = {
    "u_gate_link.u_icg": "link",
    "u_gate_buf.u_icg": "buffer banks",
    "u_gate_txn.u_icg": "transaction and TRB",
    "u_gate_dma.u_icg": "DMA",
}
ROOT_MUXES = {
    "u_core_clk_mux.u_mux": "core_clk ungated",
    "u_link_clk_mux.u_mux": "link_clk",
    "u_fabric_clk_mux.u_mux": "fabric_clk",
}
CLOCK_WALK_LIMIT = 100
HIGH_PINS = ("SETN", "RESETN")
PHYSICAL_SUBCLASSES = {"WELLTAP", "SPACER", "ANTENNACELL", "FEEDTHRU", "BUMPCELL"}
SWAPPED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


# lef

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.width = None
        self.height = None
        self.pins = {}
        self.shapes = {}


def strip_comments(text):
    return re.sub(r'(?m)(^|\s)#[^\n]*', r"\1", text)


SIMPLE_LEF = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
              "USEMINSPACING", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK"}
NAMED_LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"}
KEYWORD_LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        tokens = re.findall(r'"[^"]*"|\S+', strip_comments(text))
        parse_lef(path, tokens, masters, sites)
    return masters, sites


def parse_lef(path, tokens, masters, sites):
    position = 0
    count = len(tokens)

    def fail(message):
        raise CheckError(f"{path}: {message} (token {position})")

    def statement():
        nonlocal position
        start = position
        while position < count and tokens[position] != ";":
            position += 1
        if position == count:
            fail("statement without ';'")
        position += 1
        return tokens[start:position - 1]

    def skip_to_end(name):
        nonlocal position
        while position + 1 < count:
            if tokens[position] == "END" and tokens[position + 1] == name:
                position += 2
                return
            position += 1
        fail(f"no END {name}")

    def skip_block():
        nonlocal position
        while position < count and tokens[position] != "END":
            position += 1
        if position == count:
            fail("block without END")
        position += 1

    def port_rects(pin):
        nonlocal position
        rects = []
        while True:
            if position >= count:
                fail(f"no END of a PORT of {pin}")
            if tokens[position] == "END":
                position += 1
                return rects
            words = statement()
            if words[0] == "RECT":
                try:
                    rects.append(tuple(float(value) for value in words[-4:]))
                except ValueError:
                    fail(f"malformed RECT in {pin}")

    def size(words):
        if len(words) != 3 or words[1] != "BY":
            fail(f"malformed SIZE {' '.join(words)}")
        try:
            return float(words[0]), float(words[2])
        except ValueError:
            fail(f"malformed SIZE {' '.join(words)}")

    ended = False
    while position < count:
        keyword = tokens[position]
        position += 1
        if keyword == "END":
            if position < count and tokens[position] == "LIBRARY":
                position += 1
                ended = True
                break
            fail("END outside a block")
        elif keyword in SIMPLE_LEF:
            statement()
        elif keyword in NAMED_LEF_BLOCKS:
            name = tokens[position]
            position += 1
            skip_to_end(name)
        elif keyword in KEYWORD_LEF_BLOCKS:
            skip_to_end(keyword)
        elif keyword == "BEGINEXT":
            while position < count and tokens[position] != "ENDEXT":
                position += 1
            position += 1
        elif keyword == "SITE":
            name = tokens[position]
            position += 1
            site = {}
            while True:
                if position >= count:
                    fail(f"no END {name}")
                if tokens[position] == "END":
                    if tokens[position + 1] != name:
                        fail(f"SITE {name} ends as {tokens[position + 1]}")
                    position += 2
                    break
                words = statement()
                if words[0] == "SIZE":
                    site["size"] = size(words[1:])
                elif words[0] == "CLASS":
                    site["class"] = words[1:]
            if "size" not in site:
                fail(f"SITE {name} without SIZE")
            sites[name] = site
        elif keyword == "MACRO":
            name = tokens[position]
            position += 1
            if name in masters:
                fail(f"MACRO {name} defined twice")
            master = Master(name)
            while True:
                if position >= count:
                    fail(f"no END {name}")
                word = tokens[position]
                if word == "END":
                    if tokens[position + 1] != name:
                        fail(f"MACRO {name} ends as {tokens[position + 1]}")
                    position += 2
                    break
                if word == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    direction = None
                    use = "SIGNAL"
                    while True:
                        if position >= count:
                            fail(f"no END {pin} in {name}")
                        word = tokens[position]
                        if word == "END":
                            if tokens[position + 1] != pin:
                                fail(f"PIN {pin} of {name} ends as {tokens[position + 1]}")
                            position += 2
                            break
                        if word == "PORT":
                            position += 1
                            if master.kind == "BLOCK":
                                master.shapes[pin] = port_rects(pin)
                            else:
                                skip_block()
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            direction = words[1]
                        elif words[0] == "USE":
                            use = words[1]
                    master.pins[pin] = (direction, use)
                elif word in ("OBS", "DENSITY"):
                    position += 1
                    skip_block()
                else:
                    words = statement()
                    if words[0] == "CLASS":
                        master.kind = words[1]
                        master.subclass = words[2] if len(words) > 2 else None
                    elif words[0] == "SIZE":
                        master.width, master.height = size(words[1:])
            if master.kind is None or master.width is None:
                fail(f"MACRO {name} without CLASS or SIZE")
            masters[name] = master
        else:
            fail(f"unknown statement {keyword}")
    if not ended:
        raise CheckError(f"{path}: no END LIBRARY")


# group table of the flow

def read_spare_table(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set spare_cells \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no 'set spare_cells {{' table")
    rows_match = re.search(r"^set spare_rows (\d+)\s*$", text, re.M)
    if not rows_match:
        raise CheckError(f"{path}: no 'set spare_rows'")
    group_rows = int(rows_match.group(1))
    table = []
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"[a-z][a-z0-9_]*", fields[0]) \
                or not fields[2].isdigit() or not fields[3].isdigit() \
                or int(fields[2]) < 1 or int(fields[3]) >= group_rows:
            raise CheckError(f"{path}: malformed line in spare_cells: {line.strip()}")
        table.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
    if not table:
        raise CheckError(f"{path}: empty spare_cells table")
    kinds = {}
    counts = collections.Counter()
    for kind, master, count, _ in table:
        if kinds.setdefault(kind, master) != master:
            raise CheckError(f"{path}: kind {kind} names two masters, {kinds[kind]} and {master}")
        counts[kind] += count
    return kinds, counts, group_rows


# def

class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.names = []
        self.masters = []
        self.status = []
        self.x = []
        self.y = []
        self.orient = []
        self.index = {}
        self.blockages = []
        self.net_names = set()
        self.nets = []
        self.ports = {}
        self.spare_pins = {}
        self.spare_nets = {}
        self.component_count = None
        self.net_count = None


DEF_SECTIONS = {"VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES",
                "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "SLOTS", "STYLES", "BEGINEXT"}
DEF_SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}


def def_statements(lines, start, end_line, path):
    """Statements of a section from line index start up to its END line."""
    statements = []
    current = None
    for number in range(start, len(lines)):
        line = lines[number]
        stripped = line.strip()
        if current is None:
            if stripped.startswith("END "):
                if stripped != end_line:
                    raise CheckError(f"{path}:{number + 1}: {stripped} where {end_line} was expected")
                return statements, number
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise CheckError(f"{path}:{number + 1}: malformed line: {stripped[:80]}")
            current = [number, stripped]
        else:
            current.append(stripped)
        if stripped.endswith(";") and sum(part.count('"') for part in current[1:]) % 2 == 0:
            statements.append((current[0], " ".join(current[1:])))
            current = None
    raise CheckError(f"{path}: no {end_line}")


def tokens_of(text):
    return re.findall(r'"[^"]*"|\S+', text) if '"' in text else text.split()


def read_def(path, masters):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    layout = Layout()
    seen = set()
    number = 0
    while number < len(lines):
        stripped = lines[number].strip()
        if not stripped or stripped.startswith("#"):
            number += 1
            continue
        keyword = stripped.split()[0]
        if keyword == "END":
            if stripped == "END DESIGN":
                seen.add("END DESIGN")
                break
            raise CheckError(f"{path}:{number + 1}: unexpected {stripped}")
        if keyword in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            words = stripped.split()
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise CheckError(f"{path}:{number + 1}: malformed section head: {stripped}")
            statements, number = def_statements(lines, number + 1, "END " + keyword, path)
            if len(statements) != int(words[1]):
                raise CheckError(f"{path}: {keyword} says {words[1]} and holds {len(statements)}")
            {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets,
             "BLOCKAGES": read_blockages}[keyword](layout, statements, masters, path)
            seen.add(keyword)
            number += 1
            continue
        if keyword in DEF_SECTIONS:
            end = "ENDEXT" if keyword == "BEGINEXT" else "END " + keyword
            number += 1
            while number < len(lines) and lines[number].strip() != end:
                number += 1
            if number == len(lines):
                raise CheckError(f"{path}: no {end}")
            number += 1
            continue
        # one statement, possibly over several lines
        text = stripped
        first = number
        while not text.endswith(";"):
            number += 1
            if number == len(lines):
                raise CheckError(f"{path}:{first + 1}: statement without ';'")
            text += " " + lines[number].strip()
        number += 1
        words = text.split()
        if keyword == "UNITS":
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or not words[3].isdigit():
                raise CheckError(f"{path}:{first + 1}: malformed UNITS")
            layout.units = int(words[3])
            seen.add("UNITS")
        elif keyword == "ROW":
            layout.rows.append(read_row(words, path, first))
        elif keyword not in DEF_SIMPLE:
            raise CheckError(f"{path}:{first + 1}: unknown statement {keyword}")
    for needed in ("UNITS", "COMPONENTS", "NETS", "BLOCKAGES", "END DESIGN"):
        if needed not in seen:
            raise CheckError(f"{path}: no {needed}")
    if not layout.rows:
        raise CheckError(f"{path}: no ROW")
    return layout


def read_row(words, path, number):
    try:
        if len(words) < 6 or words[-1] != ";":
            raise ValueError
        row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5], "across": 1, "up": 1,
               "step_x": 0, "step_y": 0}
        if len(words) > 7:
            if words[6] != "DO" or words[8] != "BY":
                raise ValueError
            row["across"], row["up"] = int(words[7]), int(words[9])
            if words[10] == "STEP":
                row["step_x"], row["step_y"] = int(words[11]), int(words[12])
        return row
    except (ValueError, IndexError):
        raise CheckError(f"{path}:{number + 1}: malformed ROW: {' '.join(words)}")


def read_components(layout, statements, masters, path):
    for number, text in statements:
        words = tokens_of(text)
        if len(words) < 4 or words[-1] != ";":
            raise CheckError(f"{path}:{number + 1}: malformed component: {text[:80]}")
        name, master = words[1], words[2]
        if master not in masters:
            raise CheckError(f"{path}:{number + 1}: {name} has master {master}, which no LEF defines")
        if name in layout.index:
            raise CheckError(f"{path}:{number + 1}: component {name} defined twice")
        status, x, y, orient = "UNPLACED", None, None, None
        position = 3
        while position < len(words) - 1:
            if words[position] != "+":
                raise CheckError(f"{path}:{number + 1}: malformed component {name} at '{words[position]}'")
            option = words[position + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                place = words[position + 2:position + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise CheckError(f"{path}:{number + 1}: malformed location of {name}")
                try:
                    x, y = int(place[1]), int(place[2])
                except ValueError:
                    raise CheckError(f"{path}:{number + 1}: malformed location of {name}")
                status, orient = option, place[4]
                position += 7
            elif option == "UNPLACED":
                position += 2
            else:
                position += 2
                while position < len(words) - 1 and words[position] != "+":
                    position += 1
        layout.index[name] = len(layout.names)
        layout.names.append(name)
        layout.masters.append(master)
        layout.status.append(status)
        layout.x.append(x)
        layout.y.append(y)
        layout.orient.append(orient)
    layout.component_count = len(statements)


def read_pins(layout, statements, masters, path):
    for number, text in statements:
        words = tokens_of(text)
        if len(words) < 3 or words[-1] != ";":
            raise CheckError(f"{path}:{number + 1}: malformed pin: {text[:80]}")
        name = words[1]
        if name in layout.ports:
            raise CheckError(f"{path}:{number + 1}: pin {name} defined twice")
        direction = None
        for position, word in enumerate(words[2:-1], 2):
            if word == "DIRECTION" and words[position - 1] == "+":
                if words[position + 1] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                    raise CheckError(f"{path}:{number + 1}: pin {name} has direction {words[position + 1]}")
                direction = words[position + 1]
        layout.ports[name] = direction


def read_nets(layout, statements, masters, path):
    index = layout.index
    for number, text in statements:
        words = tokens_of(text)
        if len(words) < 3 or words[-1] != ";":
            raise CheckError(f"{path}:{number + 1}: malformed net: {text[:80]}")
        name = words[1]
        if name in layout.net_names:
            raise CheckError(f"{path}:{number + 1}: net {name} defined twice")
        layout.net_names.add(name)
        spare_net = name.startswith("spare_")
        connections = []
        pins = []
        position = 2
        end = len(words) - 1
        while position < end:
            word = words[position]
            if word == "+":
                break
            if word != "(":
                raise CheckError(f"{path}:{number + 1}: malformed net {name} at '{word}'")
            close = words.index(")", position)
            instance, pin = words[position + 1], words[position + 2]
            position = close + 1
            if instance == "PIN":
                connections.append((None, pin))
                pins.append((None, pin))
                continue
            component = index.get(instance)
            if component is None:
                raise CheckError(f"{path}:{number + 1}: net {name} names {instance}, which is no component")
            if pin not in masters[layout.masters[component]].pins:
                raise CheckError(f"{path}:{number + 1}: net {name} names pin {pin}, which "
                                 f"{layout.masters[component]} lacks")
            connections.append((instance, pin))
            pins.append((component, pin))
            if instance.startswith("spare_"):
                layout.spare_pins.setdefault((instance, pin), []).append(name)
        if spare_net:
            layout.spare_nets[name] = connections
        layout.nets.append((name, pins))
    layout.net_count = len(statements)


def read_blockages(layout, statements, masters, path):
    for number, text in statements:
        words = tokens_of(text)
        if len(words) < 3 or words[-1] != ";":
            raise CheckError(f"{path}:{number + 1}: malformed blockage: {text[:80]}")
        if words[1] != "PLACEMENT":
            if words[1] != "LAYER":
                raise CheckError(f"{path}:{number + 1}: unknown blockage {words[1]}")
            continue
        soft = False
        rects = []
        position = 2
        while position < len(words) - 1:
            word = words[position]
            if word == "+":
                option = words[position + 1]
                if option == "SOFT":
                    soft = True
                    position += 2
                elif option in ("PARTIAL", "COMPONENT"):
                    position += 3
                elif option == "PUSHDOWN":
                    position += 2
                else:
                    raise CheckError(f"{path}:{number + 1}: unknown blockage option {option}")
            elif word == "RECT":
                corners = words[position + 1:position + 9]
                if len(corners) != 8 or corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                    raise CheckError(f"{path}:{number + 1}: malformed RECT")
                try:
                    x0, y0, x1, y1 = (int(value) for value in corners[1:3] + corners[5:7])
                except ValueError:
                    raise CheckError(f"{path}:{number + 1}: malformed RECT")
                rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                position += 9
            else:
                raise CheckError(f"{path}:{number + 1}: placement blockage shape '{word}' not handled")
        if not rects:
            raise CheckError(f"{path}:{number + 1}: placement blockage without RECT")
        layout.blockages.extend((soft, rect) for rect in rects)


# geometry

def boxes(layout, masters):
    """Placed box of every component in dbu, None where unplaced."""
    units = layout.units
    sizes = {}
    result = []
    for name, master, x, y, orient in zip(layout.names, layout.masters, layout.x, layout.y, layout.orient):
        if x is None:
            result.append(None)
            continue
        size = sizes.get(master)
        if size is None:
            cell = masters[master]
            size = sizes[master] = (round(cell.width * units), round(cell.height * units))
        width, height = size
        if orient in SWAPPED:
            width, height = height, width
        result.append((x, y, x + width, y + height))
    return result


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_of(layout, sites):
    x0 = y0 = x1 = y1 = None
    heights = set()
    for row in layout.rows:
        site = sites.get(row["site"])
        if site is None:
            raise CheckError(f"row site {row['site']} is in no LEF")
        width = round(site["size"][0] * layout.units)
        height = round(site["size"][1] * layout.units)
        if row["orient"] in SWAPPED:
            raise CheckError(f"rotated row at {row['x']} {row['y']} not handled")
        heights.add(height)
        right = row["x"] + (row["across"] - 1) * row["step_x"] + width
        top = row["y"] + (row["up"] - 1) * row["step_y"] + height
        x0 = row["x"] if x0 is None else min(x0, row["x"])
        y0 = row["y"] if y0 is None else min(y0, row["y"])
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    if len(heights) != 1:
        raise CheckError(f"rows of {len(heights)} heights")
    return (x0, y0, x1, y1), heights.pop()


def channels(layout, masters, placed):
    """Gaps between facing macros, over the height that both span."""
    limit = CHANNEL_UM * layout.units
    macros = [(layout.names[i], placed[i]) for i, master in enumerate(layout.masters)
              if masters[master].kind == "BLOCK"]
    for name, box in macros:
        if box is None:
            raise CheckError(f"macro {name} is not placed")
    found = []
    for west_name, west in macros:
        for east_name, east in macros:
            gap = east[0] - west[2]
            if not 0 < gap < limit or west[1] >= east[3] or east[1] >= west[3]:
                continue
            y0, y1 = max(west[1], east[1]), min(west[3], east[3])
            found.append({"between": (west_name, east_name), "box": (west[2], y0, east[0], y1)})
    return found


def pin_side(master, orient):
    """Edge of a placed macro that most of its signal pins are nearest to."""
    flips = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}
    if orient not in flips:
        raise CheckError(f"macro {master.name} in orientation {orient} not handled")
    flip_x, flip_y = flips[orient]
    tally = collections.Counter()
    for pin, rects in master.shapes.items():
        if master.pins[pin][1] in ("POWER", "GROUND") or not rects:
            continue
        x = sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects))
        y = sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects))
        x = master.width - x if flip_x else x
        y = master.height - y if flip_y else y
        edges = {"west": x, "east": master.width - x, "south": y, "north": master.height - y}
        tally[min(edges, key=edges.get)] += 1
    if not tally:
        raise CheckError(f"macro {master.name} has no signal pin shapes")
    return tally.most_common(1)[0][0]


def pin_bands(layout, masters, placed, found):
    """The band in front of the pins of each macro that faces no other macro across a channel."""
    width = round(PIN_BAND_UM * layout.units)
    partnered = {name for channel in found for name in channel["between"]}
    bands = []
    for index, master in enumerate(layout.masters):
        cell = masters[master]
        if cell.kind != "BLOCK" or layout.names[index] in partnered:
            continue
        x0, y0, x1, y1 = placed[index]
        side = pin_side(cell, layout.orient[index])
        box = {"west": (x0 - width, y0, x0, y1), "east": (x1, y0, x1 + width, y1),
               "south": (x0, y0 - width, x1, y0), "north": (x0, y1, x1, y1 + width)}[side]
        bands.append({"macro": layout.names[index], "side": side, "box": box})
    return bands


# groups

def spare_groups(layout, kinds):
    """Spare components by group, and the spare names that fit no group."""
    pattern = re.compile(r"(spare_g\d{2,})_(.+)_(0|[1-9]\d*)")
    groups = collections.defaultdict(list)
    strays = []
    for index, name in enumerate(layout.names):
        if not name.startswith("spare_"):
            continue
        match = pattern.fullmatch(name)
        kind = None
        if match:
            middle = match.group(2)
            kind = middle if middle in kinds else None
        if kind is None:
            strays.append(name)
            continue
        groups[match.group(1)].append((index, kind, int(match.group(3))))
    return dict(sorted(groups.items())), strays


def judge_group(members, layout, kinds, counts):
    """Faults of one group against the table, empty when complete."""
    faults = []
    seen = collections.defaultdict(set)
    for index, kind, number in members:
        master = layout.masters[index]
        if master != kinds[kind]:
            faults.append(f"{layout.names[index]} is {master}")
        if number >= counts[kind]:
            faults.append(f"{layout.names[index]} beyond the {counts[kind]} of its kind")
        seen[kind].add(number)
    for kind, count in counts.items():
        missing = [number for number in range(count) if number not in seen[kind]]
        if missing:
            faults.append("no " + ", ".join(f"{kind}_{number}" for number in missing))
    return faults


def centres(placed):
    return [None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in placed]


def group_centre(members, placed):
    member_boxes = [placed[index] for index, _, _ in members]
    if any(box is None for box in member_boxes):
        return None
    return ((min(box[0] for box in member_boxes) + max(box[2] for box in member_boxes)) / 2,
            (min(box[1] for box in member_boxes) + max(box[3] for box in member_boxes)) / 2)


def standard_cells(layout, masters):
    """Indices of standard cells less spares, and of spares, physical-only cells left out."""
    logic = []
    spares = []
    for index, (name, master) in enumerate(zip(layout.names, layout.masters)):
        cell = masters[master]
        if cell.kind != "CORE" or cell.subclass in PHYSICAL_SUBCLASSES:
            continue
        if name.startswith("spare_"):
            spares.append(index)
        else:
            logic.append(index)
    return logic, spares


# clock regions

def clock_regions(layout, masters):
    """Clock region of every register, clock cell and logic cell that feeds a register, spares left out."""
    spare = [name.startswith("spare_") for name in layout.names]
    pins_of = collections.defaultdict(dict)
    driver = []
    for name, connections in layout.nets:
        drivers = []
        for component, pin in connections:
            if component is None:
                if pin not in layout.ports:
                    raise CheckError(f"net {name} names pin {pin}, which PINS lacks")
                if layout.ports[pin] == "INPUT":
                    drivers.append(None)
                continue
            pins_of[component][pin] = len(driver)
            if masters[layout.masters[component]].pins[pin][0] == "OUTPUT":
                drivers.append(component)
        if len(drivers) > 1:
            raise CheckError(f"net {name} has {len(drivers)} drivers")
        driver.append(drivers[0] if drivers else None)
    pins_of = dict(pins_of)
    net_names = [name for name, _ in layout.nets]

    plain = {name.replace("\\", ""): index for index, name in enumerate(layout.names)}
    roots = {}
    for name, region in list(REGIONAL_GATES.items()) + list(ROOT_MUXES.items()):
        if name not in plain:
            raise CheckError(f"no {name}, so the clock regions are unknown")
        roots[plain[name]] = region

    # registers, by their clock back to a regional gate or root mux
    # A lower gate or a tree cell takes the region of the net at its clock
    # input, so every walk ends at a regional gate or a root mux.
    net_region = {}

    def clock_input(component):
        master = masters[layout.masters[component]]
        if "GCLK" in master.pins:
            return "CLK"
        if master.name.startswith(("BUF", "INV", "HB")):
            return "A"
        return None

    def region_of_net(net):
        path = []
        while net not in net_region:
            path.append(net)
            if len(path) > CLOCK_WALK_LIMIT:
                raise CheckError(f"clock net {net_names[path[0]]} runs in a loop")
            source = driver[net]
            if source is None:
                raise CheckError(f"clock net {net_names[net]} is driven by a port or by nothing, not through a root mux")
            if source in roots:
                net_region[net] = roots[source]
                break
            pin = clock_input(source)
            if pin is None:
                raise CheckError(f"clock net {net_names[net]} is driven by {layout.names[source]} "
                                 f"({layout.masters[source]}), which is no gate, tree cell or root mux")
            if pin not in pins_of[source]:
                raise CheckError(f"clock cell {layout.names[source]} has no net on {pin}")
            net = pins_of[source][pin]
        for lower in path:
            net_region[lower] = net_region[net]
        return net_region[net]

    region = {}
    for component, pins in pins_of.items():
        if spare[component]:
            continue
        master = masters[layout.masters[component]]
        if master.kind == "BLOCK":
            clock_pin = "clk"
        elif "CLK" in master.pins and "GCLK" not in master.pins:
            clock_pin = "CLK"
        else:
            continue
        if clock_pin not in pins:
            raise CheckError(f"{layout.names[component]} has no net on its clock pin {clock_pin}")
        region[component] = region_of_net(pins[clock_pin])
    for net, name in list(net_region.items()):
        if not spare[driver[net]]:
            region[driver[net]] = name
    for component in roots:
        for net in pins_of.get(component, {}).values():
            if driver[net] == component:
                region[component] = region_of_net(net)

    # logic, by the registers it feeds
    # Votes spread back one level of logic at a time, and a cell takes the
    # region that most of the pins it drives vote for.
    frontier = list(region)
    while frontier:
        votes = {}
        for component in frontier:
            for pin, net in pins_of[component].items():
                source = driver[net]
                if source is None or source in region or spare[source] or pin in ("CLK", "clk"):
                    continue
                votes.setdefault(source, collections.Counter())[region[component]] += 1
        frontier = []
        for source, tally in votes.items():
            region[source] = max(REGION_NAMES[:-1], key=lambda name: (tally[name], -REGION_NAMES.index(name)))
            frontier.append(source)
    return region


def group_regions(group_centres, logic, layout, middle, cell_regions):
    """Region of each group: the most common region of the cells round its centre."""
    radius = REGION_RADIUS_UM * layout.units
    tallies = {group: collections.Counter() for group in group_centres}
    placed_groups = [(group, centre) for group, centre in group_centres.items() if centre is not None]
    for index in logic:
        region = cell_regions.get(index, NO_REGISTER)
        x, y = middle[index]
        for group, (gx, gy) in placed_groups:
            if abs(gx - x) + abs(gy - y) <= radius:
                tallies[group][region] += 1
    regions = {}
    for group, tally in tallies.items():
        named = [region for region in REGION_NAMES[:-1] if tally[region]]
        if named:
            regions[group] = max(named, key=lambda region: (tally[region], -REGION_NAMES.index(region)))
        else:
            regions[group] = NO_REGISTER
    return regions


def load(arguments):
    masters, sites = read_lefs(arguments.lefs)
    kinds, counts, group_rows = read_spare_table(arguments.cells)
    for kind, master in kinds.items():
        if master not in masters:
            raise CheckError(f"spare master {master} of kind {kind} is in no LEF")
        if masters[master].kind != "CORE":
            raise CheckError(f"spare master {master} is of class {masters[master].kind}, not CORE")
    for subclass in ("TIELOW", "TIEHIGH"):
        ties = [kind for kind, master in kinds.items() if masters[master].subclass == subclass]
        if len(ties) != 1 or counts[ties[0]] != 1:
            raise CheckError(f"the group table must hold exactly one {subclass} cell")
    layout = read_def(arguments.def_file, masters)
    for index, name in enumerate(layout.names):
        if layout.x[index] is None and masters[layout.masters[index]].kind in ("CORE", "BLOCK"):
            raise CheckError(f"{name} is not placed")
    return masters, sites, kinds, counts, group_rows, layout


def um(value, units):
    return value / units


# check

def check(arguments):
    masters, sites, kinds, counts, group_rows, layout = load(arguments)
    units = layout.units
    placed = boxes(layout, masters)
    middle = centres(placed)
    core, row_height = core_of(layout, sites)
    groups, strays = spare_groups(layout, kinds)
    group_size = sum(counts.values())
    lines = []
    failed = 0

    def verdict(ok, name, detail):
        nonlocal failed
        if not ok:
            failed += 1
        lines.append(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")

    def short(items, limit=3):
        items = list(items)
        return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")

    # groups complete
    faults = {group: judge_group(members, layout, kinds, counts) for group, members in groups.items()}
    complete = [group for group in groups if not faults[group]]
    broken = [f"{group} ({'; '.join(faults[group][:2])})" for group in groups if faults[group]]
    verdict(groups and not broken, "groups complete",
            f"{len(complete)} of {len(groups)} groups hold the {group_size} cells of {len(kinds)} kinds "
            f"in {arguments.cells}" + (f", not {short(broken)}" if broken else ""))
    verdict(not strays, "spare names",
            f"{len(strays)} cells named spare_ outside the pattern spare_gNN_<kind>_<i>"
            + (f": {short(strays)}" if strays else ""))

    # ties
    tie_kind = {masters[master].subclass: kind for kind, master in kinds.items()
                if masters[master].subclass in ("TIELOW", "TIEHIGH")}
    group_of = {}
    for group, members in groups.items():
        for index, kind, number in members:
            group_of[layout.names[index]] = group
    tie_faults = []
    inputs = 0
    for group, members in groups.items():
        low, high = group + "_lo", group + "_hi"
        for index, kind, number in members:
            name = layout.names[index]
            master = masters[layout.masters[index]]
            for pin, (direction, use) in master.pins.items():
                if use in ("POWER", "GROUND"):
                    continue
                if direction == "INPUT":
                    inputs += 1
                    expected = high if pin in HIGH_PINS else low
                elif direction == "OUTPUT":
                    expected = {tie_kind["TIELOW"]: low, tie_kind["TIEHIGH"]: high}.get(kind)
                else:
                    raise CheckError(f"pin {pin} of {master.name} has direction {direction}")
                role = "input" if direction == "INPUT" else "output"
                nets = layout.spare_pins.get((name, pin), [])
                if len(nets) > 1:
                    tie_faults.append(f"{role} {name}/{pin} on {len(nets)} nets")
                elif (nets[0] if nets else None) != expected:
                    tie_faults.append(f"{role} {name}/{pin} on {nets[0] if nets else 'no net'} "
                                      f"instead of {expected or 'open'}")
    driver_faults = []
    for group in groups:
        for suffix, subclass in (("_lo", "TIELOW"), ("_hi", "TIEHIGH")):
            net = group + suffix
            if net not in layout.spare_nets:
                driver_faults.append(f"no net {net}")
                continue
            tie_cell = f"{group}_{tie_kind[subclass]}_0"
            drivers = []
            for instance, pin in layout.spare_nets[net]:
                if instance is None:
                    driver_faults.append(f"{net} reaches port {pin}")
                    continue
                direction = masters[layout.masters[layout.index[instance]]].pins[pin][0]
                if direction != "INPUT":
                    drivers.append(f"{instance}/{pin}")
                if group_of.get(instance) != group:
                    driver_faults.append(f"{net} reaches {instance}/{pin} outside its group")
            if len(drivers) != 1 or not drivers[0].startswith(tie_cell + "/"):
                driver_faults.append(f"{net} driven by {', '.join(drivers) or 'nothing'}")
    stray_nets = [net for net in layout.spare_nets
                  if not re.fullmatch(r"(spare_g\d{2,})_(lo|hi)", net) or net[:-3] not in groups]
    driver_faults.extend(f"net {net} belongs to no group" for net in stray_nets)
    wrong_inputs = sum(1 for fault in tie_faults if not fault.startswith("output"))
    wrong_outputs = len(tie_faults) - wrong_inputs
    verdict(not tie_faults, "ties",
            f"{inputs - wrong_inputs} of {inputs} spare inputs on their group's tie nets, and {wrong_outputs} "
            f"spare outputs other than the tie cells' on a net" + (f", not {short(tie_faults)}" if tie_faults else ""))
    verdict(not driver_faults, "tie nets",
            f"{2 * len(groups)} tie nets, each driven by its own group's tie cell alone and reaching only its group"
            + (f", not {short(driver_faults)}" if driver_faults else ""))

    # placement
    spare_indices = [index for members in groups.values() for index, _, _ in members] \
        + [layout.index[name] for name in strays]
    loose = [layout.names[index] for index in spare_indices if layout.status[index] != "FIXED"]
    verdict(not loose, "placement fixed",
            f"{len(spare_indices) - len(loose)} of {len(spare_indices)} spare cells FIXED"
            + (f", not {short(f'{name} {layout.status[layout.index[name]]}' for name in loose)}" if loose else ""))
    hard = [rect for soft, rect in layout.blockages if not soft]
    soft = [rect for soft, rect in layout.blockages if soft]
    if not hard:
        raise CheckError("no keep-out: BLOCKAGES holds no hard placement blockage")
    in_keepout = [layout.names[index] for index in spare_indices
                  if any(overlaps(placed[index], rect) for rect in hard)]
    verdict(not in_keepout, "placement keep-out",
            f"{len(in_keepout)} spare cells in the {len(hard)} hard placement blockages"
            + (f": {short(in_keepout)}" if in_keepout else ""))
    in_soft = [layout.names[index] for index in spare_indices if any(overlaps(placed[index], rect) for rect in soft)]
    verdict(not in_soft, "placement soft blockages",
            f"{len(in_soft)} spare cells in the {len(soft)} soft placement blockages"
            + (f": {short(in_soft)}" if in_soft else ""))
    found = channels(layout, masters, placed)
    in_channel = [layout.names[index] for index in spare_indices
                  if any(overlaps(placed[index], channel["box"]) for channel in found)]
    verdict(not in_channel, "placement channels",
            f"{len(in_channel)} spare cells in the {len(found)} channels narrower than {CHANNEL_UM:g} um between "
            f"macros" + (f": {short(in_channel)}" if in_channel else ""))

    bands = pin_bands(layout, masters, placed, found)
    in_band = [layout.names[index] for index in spare_indices
               if any(overlaps(placed[index], band["box"]) for band in bands)]
    verdict(not in_band, "placement pin bands",
            f"{len(in_band)} spare cells in the {PIN_BAND_UM:g} um bands before the pins of "
            f"{len(bands)} macros outside the channels ("
            + ", ".join(f"{band['macro']} {band['side']}" for band in bands) + ")"
            + (f": {short(in_band)}" if in_band else ""))

    # spread
    logic, spares = standard_cells(layout, masters)
    cell_regions = clock_regions(layout, masters)
    group_centres = {group: group_centre(members, placed) for group, members in groups.items()}
    reach = REACH_UM * units
    full = [group_centres[group] for group in complete]
    worst = {region: (-1.0, None) for region in REGION_NAMES}
    beyond = collections.Counter()
    far_cells = []
    cells_by_region = collections.Counter()
    for index in logic:
        x, y = middle[index]
        distance = min((abs(gx - x) + abs(gy - y) for gx, gy in full), default=float("inf"))
        region = cell_regions.get(index, NO_REGISTER)
        cells_by_region[region] += 1
        if distance > worst[region][0]:
            worst[region] = (distance, index)
        if distance > reach:
            beyond[region] += 1
            far_cells.append((distance, index))
    overall = max(worst.values(), key=lambda item: item[0])
    if overall[1] is None:
        raise CheckError("no standard cells")
    far = sum(beyond.values())
    where = f"{layout.names[overall[1]]} ({cell_regions.get(overall[1], NO_REGISTER)}) at " \
        f"{um(middle[overall[1]][0], units):.2f} {um(middle[overall[1]][1], units):.2f}"
    verdict(far == 0, "spread",
            f"{len(logic) - far} of {len(logic)} standard cells within {REACH_UM:g} um of one of "
            f"{len(complete)} complete groups, worst {um(overall[0], units):.2f} um at {where}")

    # share
    spare_count = len(spares)
    total = len(logic) + spare_count
    area = {}
    for index in logic + spares:
        master = layout.masters[index]
        if master not in area:
            area[master] = masters[master].width * masters[master].height
    spare_area = sum(area[layout.masters[index]] for index in spares)
    cell_area = spare_area + sum(area[layout.masters[index]] for index in logic)
    share = 100.0 * spare_count / total
    verdict(SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1], "share",
            f"{spare_count} of {total} standard cells are spares, {share:.2f}% "
            f"(limits {SHARE_LIMITS[0]:g}% to {SHARE_LIMITS[1]:g}%), {spare_area:.1f} um2 of "
            f"{cell_area:.1f} um2 of standard-cell area, {100.0 * spare_area / cell_area:.2f}%")

    lines.append(f"spare_check: {len(lines) - failed} passed, {failed} failed")

    # tables
    regions = group_regions(group_centres, logic, layout, middle, cell_regions)
    lines += ["", "groups and spare cells by region", f"{'region':<20} {'groups':>7} {'complete':>9} {'cells':>7}"]
    for region in REGION_NAMES:
        members = [group for group in groups if regions[group] == region]
        lines.append(f"{region:<20} {len(members):>7} {sum(1 for group in members if group in complete):>9} "
                     f"{sum(len(groups[group]) for group in members):>7}")
    lines.append(f"{'total':<20} {len(groups):>7} {len(complete):>9} {sum(len(m) for m in groups.values()):>7}")

    lines += ["", "spare cells by kind", f"{'kind':<8} {'master':<26} {'a group':>8} {'cells':>7} {'expected':>9}"]
    found_kinds = collections.Counter(kind for members in groups.values() for _, kind, _ in members)
    for kind, master in kinds.items():
        lines.append(f"{kind:<8} {master:<26} {counts[kind]:>8} {found_kinds[kind]:>7} {counts[kind] * len(groups):>9}")

    lines += ["", f"worst distance to a complete group by region (um, limit {REACH_UM:g})",
              f"{'region':<20} {'cells':>7} {'beyond':>7} {'worst':>7}  cell"]
    for region in REGION_NAMES:
        distance, index = worst[region]
        if index is None:
            lines.append(f"{region:<20} {0:>7} {0:>7} {'':>7}  none")
            continue
        lines.append(f"{region:<20} {cells_by_region[region]:>7} {beyond[region]:>7} "
                     f"{um(distance, units):>7.2f}  {layout.names[index]}")

    if far_cells:
        lines += ["", f"cells beyond {REACH_UM:g} um of every complete group, worst first (um)",
                  f"{'distance':>8} {'x':>8} {'y':>8}  {'region':<20} {'nearest':<10}  cell"]
        for distance, index in sorted(far_cells, reverse=True)[:20]:
            x, y = middle[index]
            nearest = min(complete, default="none",
                          key=lambda group: abs(group_centres[group][0] - x) + abs(group_centres[group][1] - y))
            lines.append(f"{um(distance, units):>8.2f} {um(x, units):>8.2f} {um(y, units):>8.2f}  "
                         f"{cell_regions.get(index, NO_REGISTER):<20} {nearest:<10}  {layout.names[index]}")
        if len(far_cells) > 20:
            lines.append(f"and {len(far_cells) - 20} more")

    lines += ["", "groups (centre in um)", f"{'group':<10} {'x':>8} {'y':>8} {'cells':>6}  {'region':<20} state"]
    for group, members in groups.items():
        centre = group_centres[group]
        lines.append(f"{group:<10} {um(centre[0], units):>8.2f} {um(centre[1], units):>8.2f} {len(members):>6}  "
                     f"{regions[group]:<20} {'complete' if group in complete else 'incomplete'}")
    return lines, failed


def arguments_parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    return parser


def main():
    parser = arguments_parser()
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        lines, failed = check(arguments)
        status = 1 if failed else 0
    except CheckError as error:
        lines = [f"FAIL  input: {error}", "spare_check: 0 passed, 1 failed"]
        status = 2
    except (IndexError, ValueError) as error:
        lines = [f"FAIL  input: cannot parse the inputs ({type(error).__name__}: {error})",
                 "spare_check: 0 passed, 1 failed"]
        status = 2
    text = f"spare cells of {arguments.def_file}\nLEFs: {' '.join(arguments.lefs)}\n" \
        f"group table: {arguments.cells}\n\n" + "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
