# placement picture with cells coloured by clock region:
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd layout=DEF -rd lefs="L1 L2" -rd image=PNG [-rd width=800] -r this
import os
import pya

REGIONS = [
    ("link", "link", (78, 121, 167)),
    ("buf", "buffer banks", (242, 142, 43)),
    ("txn", "transaction and TRB", (89, 161, 79)),
    ("dma", "DMA", (176, 122, 161)),
    ("core", "core_clk ungated", (225, 87, 89)),
    ("link_clk", "link_clk", (118, 183, 178)),
    ("fabric_clk", "fabric_clk", (156, 117, 95)),
    ("none", "feeds no register", (190, 190, 190)),
]
REGIONAL_GATES = {
    "u_gate_link.u_icg": "link",
    "u_gate_buf.u_icg": "buf",
    "u_gate_txn.u_icg": "txn",
    "u_gate_dma.u_icg": "dma",
}
ROOT_MUXES = {
    "u_core_clk_mux.u_mux": "core",
    "u_link_clk_mux.u_mux": "link_clk",
    "u_fabric_clk_mux.u_mux": "fabric_clk",
}
ORDER = [key for key, _, _ in REGIONS]


def fail(message):
    raise RuntimeError(message)


def plain(name):
    return name.replace("\\", "")


# cell views
cells = {}
for path in lefs.split():
    macro = None
    pin = None
    definitions = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if definitions or words[0] == "PROPERTYDEFINITIONS":
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                continue
            if words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                cells[macro["name"]] = macro
                macro = None
    if macro is not None:
        fail(path + ": MACRO " + macro["name"] + " has no END")
if not cells:
    fail("no cells in " + lefs)

# layout
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS",
                    "GROUPS", "STYLES", "FILLS", "SCANCHAINS", "SLOTS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

design = None
units = None
die = None
components = {}
ports = {}
keepouts = []
declared = {}
net_count = 0
inst_nets = {}
net_driver = {}


def segments(tokens):
    result = []
    for token in tokens:
        if token == "+":
            result.append([])
        elif result:
            result[-1].append(token)
    return result


def add_component(tokens):
    name, model = tokens[1], tokens[2]
    if model not in cells:
        fail("component " + plain(name) + " has cell " + model + ", which no LEF defines")
    place = None
    for option in segments(tokens[3:]):
        if option[0] in PLACEMENTS:
            place = (int(option[2]), int(option[3]), option[5])
        elif option[0] not in {"SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY",
                               "EEQMASTER", "GENERATE", "MASKSHIFT", "UNPLACED"}:
            fail("component " + plain(name) + ": unknown option " + option[0])
    if place is None:
        fail("component " + plain(name) + " is not placed")
    components[name] = (model, place)


def add_port(tokens):
    name = tokens[1]
    port = {"use": "SIGNAL", "direction": None, "shape": None, "place": None}
    for option in segments(tokens[2:]):
        key = option[0]
        if key == "USE":
            port["use"] = option[1]
        elif key == "DIRECTION":
            port["direction"] = option[1]
        elif key == "LAYER" and port["shape"] is None:
            numbers = [int(word) for word in option if word.lstrip("-").isdigit()]
            port["shape"] = numbers[-4:]
        elif key in PLACEMENTS and port["place"] is None:
            port["place"] = (int(option[2]), int(option[3]), option[5])
        elif key not in {"NET", "SPECIAL", "PORT", "LAYER", "POLYGON", "VIA", "NETEXPR",
                         "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PLACED", "FIXED", "COVER"} \
                and not key.startswith("ANTENNA"):
            fail("pin " + name + ": unknown option " + key)
    if port["use"] not in {"POWER", "GROUND"} and (port["place"] is None or port["shape"] is None):
        fail("pin " + name + " is not placed")
    ports[name] = port


def add_blockage(tokens):
    if tokens[1] != "PLACEMENT":
        return
    if "POLYGON" in tokens:
        fail("placement blockage given as a polygon")
    if "SOFT" in tokens or "PARTIAL" in tokens:
        return
    for index, word in enumerate(tokens):
        if word == "RECT":
            keepouts.append([int(tokens[index + j]) for j in (2, 3, 6, 7)])


def add_net(name, connections):
    global net_count
    net_count += 1
    drivers = []
    for instance, pin in connections:
        if instance == "PIN":
            if pin not in ports:
                fail("net " + plain(name) + " names pin " + pin + ", which the PINS section lacks")
            if ports[pin]["direction"] == "INPUT":
                drivers.append(None)
            continue
        if instance not in components:
            fail("net " + plain(name) + " names component " + plain(instance) + ", which is not placed")
        direction = cells[components[instance][0]]["pins"].get(pin, "missing")
        if direction == "missing":
            fail("net " + plain(name) + ": cell " + components[instance][0] + " has no pin " + pin)
        inst_nets.setdefault(instance, {})[pin] = name
        if direction == "OUTPUT":
            drivers.append(instance)
    if len(drivers) > 1:
        fail("net " + plain(name) + " has more than one driver")
    net_driver[name] = drivers[0] if drivers else None


section = None
statement = []
state = "start"
wiring = False
finished = False
with open(layout) as source:
    for line in source:
        if section == "NETS":
            if wiring:
                if ";" not in line:
                    continue
                if line.split()[-1] != ";" or line.count(";") != 1:
                    fail("unparsed line in NETS: " + line.strip())
                wiring = False
                state = "start"
                continue
            words = line.split()
            if words and words[0] == "END":
                if state != "start" or words[1:] != ["NETS"]:
                    fail("unparsed line in NETS: " + line.strip())
                section = None
                continue
            for word in words:
                if state == "start":
                    if word != "-":
                        fail("unparsed line in NETS: " + line.strip())
                    state = "name"
                elif state == "name":
                    net, connections, state = word, [], "connections"
                elif state == "connections":
                    if word == "(":
                        pair, state = [], "pair"
                    elif word == "+":
                        add_net(net, connections)
                        state = "tail"
                    elif word == ";":
                        add_net(net, connections)
                        state = "start"
                    else:
                        fail("net " + plain(net) + ": unknown item " + word)
                elif state == "pair":
                    if word == ")":
                        if len(pair) < 2 or pair[0] == "*":
                            fail("net " + plain(net) + ": unparsed connection")
                        connections.append((pair[0], pair[1]))
                        state = "connections"
                    else:
                        pair.append(word)
                elif state == "tail" and word == ";":
                    state = "start"
            if state == "tail":
                wiring = True
            continue

        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section in SKIPPED_SECTIONS:
            if words == ["END", section]:
                section = None
            continue
        if section is not None:
            if words[0] == "END":
                if words[1:] != [section] or statement:
                    fail("unparsed line in " + section + ": " + line.strip())
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or statement.count(";") != 1:
                fail("unparsed statement in " + section + ": " + " ".join(statement[:8]))
            {"COMPONENTS": add_component, "PINS": add_port, "BLOCKAGES": add_blockage}[section](statement[:-1])
            statement = []
            continue

        keyword = words[0]
        if keyword in {"COMPONENTS", "PINS", "BLOCKAGES", "NETS"}:
            section = keyword
            declared[keyword] = int(words[1])
        elif keyword in SKIPPED_SECTIONS:
            section = keyword
        elif keyword == "END" and words[1:] == ["DESIGN"]:
            finished = True
            break
        elif keyword in HEADER_STATEMENTS:
            if keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS":
                units = int(words[3])
            elif keyword == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
        else:
            fail("unknown statement in " + layout + ": " + line.strip())

if not finished:
    fail(layout + " ends before END DESIGN")
if units is None or die is None:
    fail(layout + " has no UNITS or DIEAREA")
for keyword, count in (("COMPONENTS", len(components)), ("PINS", len(ports)), ("NETS", net_count)):
    if declared.get(keyword) != count:
        fail("%s declares %s %s but holds %d" % (layout, declared.get(keyword), keyword, count))
if not keepouts:
    fail(layout + " has no hard placement blockage for the keep-out")
names = {plain(name): name for name in components}
for name in list(REGIONAL_GATES) + list(ROOT_MUXES):
    if name not in names:
        fail(layout + " has no " + name)
gate_region = {names[name]: region for name, region in REGIONAL_GATES.items()}
root_region = {names[name]: region for name, region in ROOT_MUXES.items()}

# Spare cells serve no region until a fix joins them, so they are drawn as
# groups of their own.
spare_groups = {}
for name in components:
    if plain(name).startswith("spare_g"):
        spare_groups.setdefault(plain(name).split("_")[1], []).append(name)
        inst_nets.pop(name, None)

# clock regions
# A lower gate or a tree cell takes the region of the net at its clock
# input, so every walk ends at a regional gate or a root mux.
net_region = {}
clock_cells = {}


def clock_input(instance):
    model = components[instance][0]
    if "GCLK" in cells[model]["pins"]:
        return "CLK"
    if model.startswith(("BUF", "INV", "HB")):
        return "A"
    return None


def region_of_net(net):
    path = []
    while net not in net_region:
        path.append(net)
        if len(path) > 100:
            fail("clock net " + plain(net) + " runs in a loop")
        driver = net_driver.get(net)
        if driver is None:
            fail("clock net " + plain(net) + " is driven by a port or by nothing, not through a root mux")
        if driver in gate_region:
            net_region[net] = gate_region[driver]
        elif driver in root_region:
            net_region[net] = root_region[driver]
        else:
            pin = clock_input(driver)
            if pin is None:
                fail("clock net " + plain(net) + " is driven by " + plain(driver) + " ("
                     + components[driver][0] + "), which is no gate, tree cell or root mux")
            upper = inst_nets[driver].get(pin)
            if upper is None:
                fail("clock cell " + plain(driver) + " has no net on " + pin)
            net = upper
    for lower in path:
        net_region[lower] = net_region[net]
    return net_region[net]


region = {}
registers = set()
for instance, nets in inst_nets.items():
    cell = cells[components[instance][0]]
    if cell["class"] == "BLOCK":
        clock_pin = "clk"
    elif "CLK" in cell["pins"] and "GCLK" not in cell["pins"]:
        clock_pin = "CLK"
    else:
        continue
    if clock_pin not in nets:
        fail(plain(instance) + " has no net on its clock pin " + clock_pin)
    region[instance] = region_of_net(nets[clock_pin])
    registers.add(instance)

for net, name in list(net_region.items()):
    driver = net_driver[net]
    region[driver] = name
    clock_cells[driver] = name
for instance in list(gate_region) + list(root_region):
    for net in inst_nets.get(instance, {}).values():
        if net_driver.get(net) == instance:
            region[instance] = region_of_net(net)
            clock_cells[instance] = region[instance]

# Logic takes the region that most of the registers it feeds belong to,
# one level of logic at a time back from the registers.
frontier = list(region)
while frontier:
    votes = {}
    for instance in frontier:
        for pin, net in inst_nets[instance].items():
            driver = net_driver.get(net)
            if driver is None or driver in region or pin in ("CLK", "clk"):
                continue
            tally = votes.setdefault(driver, {})
            tally[region[instance]] = tally.get(region[instance], 0) + 1
    frontier = []
    for driver, tally in votes.items():
        region[driver] = max(ORDER[:-1], key=lambda key: (tally.get(key, 0), -ORDER.index(key)))
        frontier.append(driver)

# counts
counts = {key: [0, 0, 0] for key in ORDER}
macros = []
for instance in inst_nets:
    if cells[components[instance][0]]["class"] == "BLOCK":
        macros.append(instance)
        continue
    key = region.get(instance, "none")
    if instance in registers:
        counts[key][0] += 1
    elif instance in clock_cells:
        counts[key][1] += 1
    else:
        counts[key][2] += 1
lower_gated = 0
for instance in registers:
    net = inst_nets[instance]["clk" if instance in macros else "CLK"]
    while net_driver[net] not in gate_region and net_driver[net] not in root_region:
        driver = net_driver[net]
        if "GCLK" in cells[components[driver][0]]["pins"]:
            lower_gated += 1
            break
        net = inst_nets[driver][clock_input(driver)]
physical = len(components) - len(inst_nets)
print("%-22s %9s %9s %9s %9s" % ("region", "registers", "clock", "logic", "cells"))
for key, label, _ in REGIONS:
    print("%-22s %9d %9d %9d %9d" % (label, counts[key][0], counts[key][1], counts[key][2], sum(counts[key])))
print("%-22s %9d %9d %9d %9d" % ("total", *[sum(counts[key][i] for key in ORDER) for i in range(3)],
                                 sum(sum(value) for value in counts.values())))
print("registers and macros behind a lower gate: %d" % lower_gated)
print("unconnected cells (taps, fillers, decaps), not drawn: %d" % physical)
for instance in sorted(macros, key=plain):
    print("macro %s %s: %s" % (plain(instance), components[instance][0], dict((k, l) for k, l, _ in REGIONS)[region[instance]]))


# picture
def rectangle(instance):
    model, (x, y, orient) = components[instance]
    width, height = cells[model]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


edge_pins = []
for name, port in sorted(ports.items()):
    if port["use"] in ("POWER", "GROUND"):
        continue
    x, y, _ = port["place"]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge_pins.append((name, x, y, min(gaps, key=gaps.get)))

# A clock pin's name is centred on its pin, or moved to the side away from
# a near neighbour's name.
width = int(globals().get("width", "800"))
rough = (width - 60) / (die[2] - die[0])
named = sorted((side, x if side in ("north", "south") else y, name) for name, x, y, side in edge_pins
               if name.endswith("_clk"))
label_shift = {}
for index, (side, along, name) in enumerate(named):
    half = (4 * len(name) + 4) / rough
    before = index > 0 and named[index - 1][0] == side and along - named[index - 1][1] < 2 * half
    after = index + 1 < len(named) and named[index + 1][0] == side and named[index + 1][1] - along < 2 * half
    label_shift[name] = half if before and not after else -half if after and not before else 0
sides = {side for side, _, _ in named}
reach = {side: 29 if side in sides else 8 for side in ("west", "east", "south", "north")}

left = reach["west"]
top = 24 + reach["north"]
die_width = width - left - reach["east"]
scale = die_width / (die[2] - die[0])
die_height = round((die[3] - die[1]) * scale)
legend_top = top + die_height + reach["south"] + 8
height = legend_top + 62

# Cells are drawn four times larger and scaled down, so that a pixel takes
# the mean colour of what it covers and sparse areas come out lighter.
fine = 4
fine_scale = scale * fine
cell_image = pya.QImage(die_width * fine, die_height * fine, pya.QImage.Format_RGB32)
cell_image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(cell_image)
colours = {key: pya.QColor(*rgb) for key, _, rgb in REGIONS}
for instance in inst_nets:
    if cells[components[instance][0]]["class"] == "BLOCK":
        continue
    x0, y0, x1, y1 = rectangle(instance)
    west = round((x0 - die[0]) * fine_scale)
    east = round((x1 - die[0]) * fine_scale)
    north = round((die[3] - y1) * fine_scale)
    south = round((die[3] - y0) * fine_scale)
    painter.fillRect(west, north, max(east - west, 1), max(south - north, 1), colours[region.get(instance, "none")])
painter.end()
cell_image = cell_image.scaled(die_width, die_height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)

picture = pya.QImage(width, height, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(left, top, cell_image)


def to_pixels(x0, y0, x1, y1):
    return pya.QRectF(left + (x0 - die[0]) * scale, top + (die[3] - y1) * scale,
                      (x1 - x0) * scale, (y1 - y0) * scale)


def point(x, y):
    return pya.QPointF(left + (x - die[0]) * scale, top + (die[3] - y) * scale)


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def pen(colour, line_width):
    result = pya.QPen(colour)
    result.setWidthF(line_width)
    return result


dark = pya.QColor(40, 40, 40)
centre = pya.Qt.AlignCenter.to_i()

# keep-out
for box in keepouts:
    area = to_pixels(*box)
    painter.fillRect(area, pya.QBrush(pya.QColor(150, 150, 150), pya.Qt.BDiagPattern))
    painter.setPen(pen(dark, 1.2))
    painter.drawRect(area)
    painter.setFont(font(12))
    painter.drawText(area, centre, "keep-out")

# macros
for instance in macros:
    x0, y0, x1, y1 = rectangle(instance)
    area = to_pixels(x0, y0, x1, y1)
    tint = pya.QColor(colours[region[instance]])
    tint.setAlpha(70)
    painter.fillRect(area, tint)
    painter.setPen(pen(dark, 1.4))
    painter.drawRect(area)
    parts = plain(instance).split(".")[:-1]
    indexed = [part for part in parts if "[" in part]
    label = indexed[-1] if indexed else ".".join(parts)
    painter.setFont(font(10))
    across, along = (x1 - x0) * scale, (y1 - y0) * scale
    if along > across:
        painter.save()
        painter.translate(point((x0 + x1) / 2, (y0 + y1) / 2))
        painter.rotate(-90)
        painter.drawText(pya.QRectF(-along / 2, -across / 2, along, across), centre, label)
        painter.restore()
    else:
        painter.drawText(area, centre, label)

# spare groups
for members in spare_groups.values():
    boxes = [rectangle(instance) for instance in members]
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    middle = point((x0 + x1) / 2, (y0 + y1) / 2)
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.0))
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0)))
    painter.drawRect(pya.QRectF(middle.x - 2.5, middle.y - 2.5, 5, 5))
painter.setBrush(pya.QBrush())

# regional gates and root muxes
for instance in list(gate_region) + list(root_region):
    x0, y0, x1, y1 = rectangle(instance)
    middle = point((x0 + x1) / 2, (y0 + y1) / 2)
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.2))
    painter.setBrush(pya.QBrush(colours[region[instance]]))
    painter.drawRect(pya.QRectF(middle.x - 4, middle.y - 4, 8, 8))
painter.setBrush(pya.QBrush())

# die
painter.setPen(pen(pya.QColor(0, 0, 0), 1.2))
painter.drawRect(to_pixels(*die))

# pins
painter.setFont(font(11, True))
outward = {"west": (-1, 0), "east": (1, 0), "south": (0, 1), "north": (0, -1)}
for name, x, y, side in edge_pins:
    start = point(x, y)
    step = outward[side]
    if name not in label_shift:
        painter.setPen(pen(pya.QColor(90, 90, 90), 0.8))
        painter.drawLine(start, pya.QPointF(start.x + 5 * step[0], start.y + 5 * step[1]))
        continue
    length = 9
    painter.setPen(pen(pya.QColor(0, 0, 0), 1.6))
    painter.drawLine(start, pya.QPointF(start.x + length * step[0], start.y + length * step[1]))
    painter.save()
    painter.translate(start.x + (length + 2) * step[0], start.y + (length + 2) * step[1])
    if side in ("west", "east"):
        painter.rotate(-90)
    beyond = side in ("north", "west")
    anchor = pya.Qt.AlignHCenter | (pya.Qt.AlignBottom if beyond else pya.Qt.AlignTop)
    shift = label_shift[name] * scale
    painter.drawText(pya.QRectF(shift - 60, -16 if beyond else 0, 120, 16), anchor.to_i(), name)
    painter.restore()

# title and legend
beside = (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i()
painter.setPen(dark)
painter.setFont(font(13, True))
run = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(layout))), os.path.basename(layout))
painter.drawText(pya.QRectF(8, 0, width - 16, 22), beside, "%s placement by clock region (%s)" % (design, run))
painter.setFont(font(11))
column = (width - 16) / 4
for index, (key, label, rgb) in enumerate(REGIONS):
    x = 8 + (index % 4) * column
    y = legend_top + (index // 4) * 20
    painter.fillRect(pya.QRectF(x, y + 2, 12, 12), colours[key])
    painter.drawText(pya.QRectF(x + 17, y, column - 17, 16), beside, "%s  %s" % (label, format(sum(counts[key]), ",")))
painter.setPen(pya.QColor(90, 90, 90))
painter.setFont(font(10))
painter.drawText(pya.QRectF(8, legend_top + 42, width - 16, 16), beside,
                 "Logic takes the colour of the registers it feeds. Squares mark the regional gates and root muxes%s." %
                 (", black ones the %d spare groups" % len(spare_groups) if spare_groups else
                  ", and macros are tinted by their clock"))
painter.end()

if not picture.save(image, "PNG", 0):
    fail("cannot write " + image)
