# klayout -zz -rd source=G -rd target=G -rd design=NAME -rd tech=T.lyt -rd layers=MAP -r this
import re
import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell(design)
if top is None:
    raise RuntimeError("no cell %s in %s" % (design, source))

# The merge brings in every cell of the kit's libraries, and only the
# block's own hierarchy is handed over.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The DEF's die area comes through on a layer of the reader's own, and is
# moved to the kit's boundary layer. Any other layer that is not the kit's
# (the placement blockage of the keep-out) is dropped.
kit = {}
with open(layers) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            kit[(int(fields[2]), int(fields[3]))] = (fields[0], fields[1])
boundary = [number for number, name in kit.items() if name == ("BOUNDARY", "drawing")][0]
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
die_area = None
for line in options.lefdef_config.layer_map.to_string().splitlines():
    match = re.match(r"'?DIEAREA'?\s*:\s*(\d+)/(\d+)$", line.strip())
    if match:
        die_area = layout.find_layer(int(match.group(1)), int(match.group(2)))
if die_area is None:
    raise RuntimeError("no die area in " + source)
top.shapes(layout.layer(*boundary)).insert(top.shapes(die_area))
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in kit:
        print("dropped layer %d/%d" % (info.layer, info.datatype))
        layout.delete_layer(index)
layout.write(target)
