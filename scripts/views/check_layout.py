# klayout -zz -rd gds=G -rd lef=L -rd tech=T.lyt -rd layers=MAP -rd design=NAME -r this
import re
import sys
import pya

failed = 0


def verdict(ok, text):
    global failed
    if not ok:
        failed += 1
    print("%s  layout  %s" % ("PASS" if ok else "FAIL", text))


# abstract
with open(lef) as handle:
    text = handle.read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
if not macro or macro.group(1) != design:
    verdict(False, "%s holds no macro %s" % (lef, design))
    sys.exit(1)
body = macro.group(2)
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
layout = pya.Layout()
layout.read(gds)
dbu = layout.dbu


def boxes(section):
    found = {}
    layer = None
    for line in section.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            found.setdefault(layer, pya.Region())
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            x0, y0, x1, y1 = (round(float(value) / dbu) for value in match.groups())
            found[layer].insert(pya.Box(x0, y0, x1, y1))
    return found


pins = {}
pin_names = []
for name, section in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
    pin_names.append(name)
    for layer, region in boxes(section).items():
        pins.setdefault(layer, pya.Region())
        pins[layer] += region
obstructions = boxes(re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M).group(1))
die = pya.Region(pya.Box(0, 0, round(width / dbu), round(height / dbu)))

# layout
top = layout.top_cell()
verdict(top.name == design, "GDS top cell %s" % top.name)
kit = {}
with open(layers) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            kit[(int(fields[2]), int(fields[3]))] = (fields[0], fields[1])
boundary = [number for number, name in kit.items() if name == ("BOUNDARY", "drawing")]
outline = pya.Region()
for index in layout.layer_indexes():
    if (layout.get_info(index).layer, layout.get_info(index).datatype) in boundary:
        outline = pya.Region(top.shapes(index))
verdict(not outline.is_empty() and (outline ^ die).is_empty(), "GDS boundary %s against the abstract's %.3f x %.3f um" %
        (outline.bbox().to_dtype(dbu) if not outline.is_empty() else "missing", width, height))

# Every layer must be one of the kit's.
foreign = ["%d/%d" % (info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())
           if (info.layer, info.datatype) not in kit]
verdict(not foreign, "every GDS layer is in the kit's layer map%s" % ("" if not foreign else ", not " + " ".join(foreign)))

# GDS layers of the kit's metals and vias, from the technology's map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
numbers = {}
for line in options.lefdef_config.layer_map.to_string().splitlines():
    match = re.match(r"'?([MV]\d)(\.PIN|\.LABEL)?'?\s*:\s*(\d+)/(\d+)$", line.strip())
    if match:
        numbers[(int(match.group(3)), int(match.group(4)))] = (match.group(1), match.group(2) or "")
verdict(len(numbers) > 10, "%d GDS layers of metals and vias in %s" % (len(numbers), tech))

# Every drawn shape must lie under an obstruction or a pin of its layer.
# Shapes on layers that the map does not name (wells, implants, active,
# gate) belong to the cells and must lie under the M1 obstruction. Only the
# places that the abstract leaves open are searched, which are few.
world = pya.Region(top.bbox().enlarged(1000, 1000)) + die
uncovered = []
layers = 0
drawn_pins = 0
pin_mismatch = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name, purpose = numbers.get((info.layer, info.datatype), (None, None))
    if purpose == ".LABEL" or (info.layer, info.datatype) in boundary:
        continue
    layers += 1
    key = name if name else "M1"
    cover = obstructions.get(key, pya.Region()) + pins.get(key, pya.Region())
    open_area = world - cover
    outside = pya.Region()
    for piece in open_area.decompose_trapezoids_to_region().each():
        found = pya.Region(top.begin_shapes_rec_touching(index, piece.bbox()))
        outside += found & open_area
    label = name + purpose if name else "%d/%d" % (info.layer, info.datatype)
    if not outside.is_empty():
        box = outside.bbox()
        uncovered.append("%s at %.3f %.3f" % (label, box.left * dbu, box.bottom * dbu))

    # The block's own pins are drawn in the top cell, the cells' inside them.
    if purpose == ".PIN":
        drawn = pya.Region(top.shapes(index))
        drawn_pins += drawn.count()
        differ = drawn ^ pins.get(name, pya.Region())
        if not differ.is_empty():
            box = differ.bbox()
            pin_mismatch.append("%s at %.3f %.3f" % (label, box.left * dbu, box.bottom * dbu))
verdict(layers > 0 and not uncovered,
        "the shapes of %d GDS layers lie under the abstract's obstructions and pins%s" %
        (layers, "" if not uncovered else ", not: " + ", ".join(uncovered[:4])))
verdict(drawn_pins > 0 and not pin_mismatch,
        "%d pin shapes of the GDS equal the abstract's %d pins%s" %
        (drawn_pins, len(pin_names), "" if not pin_mismatch else ", not: " + ", ".join(pin_mismatch[:4])))

# keep-out
# The specification's corner must be open on every layer below M5.
corner = pya.Region(pya.Box(round(width * 0.75 / dbu), 0, round(width / dbu), round(height / 3 / dbu)))
blocked = []
for name, region in sorted(obstructions.items()):
    level = re.match(r"[MV](\d)$", name)
    below = name.startswith("V") and level and int(level.group(1)) < 5 or name.startswith("M") and level and int(level.group(1)) < 5
    if (below or not level) and not (region & corner).is_empty():
        blocked.append(name)
verdict(not blocked, "keep-out %.3f %.3f %.3f %.3f um open below M5 in the abstract%s" %
        (width * 0.75, 0, width, height / 3, "" if not blocked else ", blocked on " + " ".join(blocked)))
sys.exit(1 if failed else 0)
