# klayout -zz -rd gds="G..." -rd netlists="CDL..." -rd table=OUT -r this
import re
import sys
import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given apart.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# gate area from the cell netlists
# Each device's w is its fin count times the fin pitch, so w times l is the
# gate's drawn area.
scale = {"n": 1e-3, "u": 1.0}
gate = {}
pins = {}
for path in netlists.split():
    cell = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0].upper() == ".SUBCKT":
                cell = fields[1]
                pins[cell] = [name for name in fields[2:] if name not in ("VDD", "VSS")]
                gate[cell] = dict.fromkeys(pins[cell], 0.0)
            elif fields[0].upper() == ".ENDS":
                cell = None
            elif cell and fields[0].upper().startswith("M"):
                sizes = {key.lower(): float(value) * scale[unit]
                         for key, value, unit in re.findall(r"\b([wl])=([\d.]+)([nu])", line, re.I)}
                if fields[2] in gate[cell]:
                    gate[cell][fields[2]] += sizes["w"] * sizes["l"]
if not gate:
    fail("no cells in " + netlists)

# diffusion area from the cell layouts
# Source and drain are the active area between gates, reached through the
# trench contact (SDT) and the local interconnect (LISD). Gates are cut by
# GCUT and reached through LIG, which also joins LISD where the two overlap.
# Each pin is named by its label on M1 or M2.
layers = {"active": (11, 0), "gate": (7, 0), "gcut": (10, 0), "sdt": (88, 0), "lisd": (17, 0),
          "lig": (16, 0), "v0": (18, 0), "m1": (19, 0), "v1": (21, 0), "m2": (20, 0)}
labels = {"m1": (19, 251), "m2": (20, 251)}
diffusion = {}
layout_gate = {}
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    index = {name: layout.find_layer(*number) for name, number in layers.items()}
    for cell in layout.each_cell():
        if cell.name not in gate or cell.name in diffusion:
            continue
        extract = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, cell, []))
        region = {name: extract.make_layer(number, name) for name, number in index.items()}
        region["poly"] = region["gate"] - region["gcut"]
        region["channel"] = region["poly"] & region["active"]
        region["source_drain"] = region["active"] - region["gate"]
        for name in ("poly", "channel", "source_drain"):
            extract.register(region[name], name)
        for name in ("source_drain", "sdt", "lisd", "channel", "poly", "lig", "v0", "m1", "v1", "m2"):
            extract.connect(region[name])
        for lower, upper in (("source_drain", "sdt"), ("sdt", "lisd"), ("lisd", "v0"), ("channel", "poly"),
                             ("poly", "lig"), ("lig", "lisd"), ("lig", "v0"), ("v0", "m1"), ("m1", "v1"), ("v1", "m2")):
            extract.connect(region[lower], region[upper])
        for name, number in labels.items():
            extract.connect(region[name], extract.make_text_layer(layout.find_layer(*number), name + "_label"))
        extract.extract_netlist()
        circuit = extract.netlist().circuit_by_name(cell.name)
        diffusion[cell.name] = {}
        layout_gate[cell.name] = {}
        # Labels and netlist pins can differ in case (RESETN and RESETn).
        names = {pin.lower(): pin for pin in pins[cell.name]}
        for net in circuit.each_net():
            pin = names.get(net.name.lower())
            if pin:
                for found, name in ((diffusion, "source_drain"), (layout_gate, "channel")):
                    area = extract.shapes_of_net(net, region[name], True).area() * layout.dbu ** 2
                    found[cell.name][pin] = found[cell.name].get(pin, 0.0) + area

# The layout must give each pin the netlist's gate area, which shows that
# the connections above follow the cells as drawn.
missing = sorted(set(gate) - set(diffusion))
if missing:
    fail("no layout for %d cells, such as %s" % (len(missing), " ".join(missing[:4])))
differ = []
for cell, areas in gate.items():
    for pin, area in areas.items():
        drawn = layout_gate[cell].get(pin)
        if drawn is None or abs(drawn - area) > 1e-9:
            differ.append("%s/%s %s against %.6f" % (cell, pin, "none" if drawn is None else "%.6f" % drawn, area))
if differ:
    fail("gate areas of the layout differ from the netlist's on %d pins: %s" % (len(differ), ", ".join(differ[:4])))

with open(table, "w") as handle:
    for cell in sorted(gate):
        for pin in pins[cell]:
            handle.write("%s %s %.6f %.6f\n" % (cell, pin, gate[cell][pin], diffusion[cell].get(pin, 0.0)))
print("%d pins of %d cells, with the same gate areas in layout and netlist"
      % (sum(map(len, pins.values())), len(pins)))
