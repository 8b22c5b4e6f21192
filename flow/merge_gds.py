# GDS from the final DEF, with the cells' and SRAMs' own layouts

import re
import sys

import pya

design = globals()["design"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
map_file = globals()["map_file"]
with open(globals()["views_file"]) as views:
    listed = [line.split() for line in views if line.strip()]
lef_files = [path for kind, path in listed if kind == "lef"]
gds_files = [path for kind, path in listed if kind == "gds"]


# Stop with an error code, which sys.exit with a message does not give under KLayout
def fail(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


# Read the DEF with the LEF views, by absolute paths, since a technology's own LEF paths
# count from the DEF's folder and vias are lost without a warning that stops the run
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")
print(f"merge: read {def_file}, {top.child_instances()} instances in {design}")

# Empty every cell but the top and the vias, so that the kit's layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the kit's layouts into the same cells
for gds in gds_files:
    layout.read(gds)
    print(f"merge: read {gds}")

# Fail on a placed cell that is still empty, since its layout would be missing from the GDS.
# Some of the SRAMs' own subcells are empty in the kit, so only the cells that the DEF places count.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        empty.append(cell.name)
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# Fail on a cut layer that the layout uses but the GDS holds no via on, since a via that the
# reader could not resolve is dropped with only a warning
cut_layers = {}
with open(map_file) as text:
    for line in text:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "VIA" and fields[0] in globals()["cuts"].split():
            cut_layers[fields[0]] = (int(fields[2]), int(fields[3]))
unvia = [name for name in globals()["cuts"].split() if name not in cut_layers]
wiring = [top] + [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
for name, (number, datatype) in cut_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None or all(cell.shapes(index).is_empty() for cell in wiring):
        unvia.append(name)
if unvia:
    fail(f"no vias on {' '.join(unvia)}")

# Keep only the design and what it calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every port needs a label on its pin layer
labels = set()
for info in layout.layer_infos():
    if info.datatype == 25:
        for shape in top.shapes(layout.layer(info)).each():
            if shape.is_text():
                labels.add(shape.text_string)
with open(def_file) as text:
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text.read(), re.M | re.S).group(1)
ports = re.findall(r"^\s*-\s+(\S+)", pins, re.M)
missing = [port.replace("\\", "") for port in ports if port.replace("\\", "") not in labels]
if missing:
    fail(f"{len(missing)} ports have no label: {' '.join(missing[:10])}")

layout.write(out_file)
print(f"merge: wrote {out_file}, {len(labels)} port labels, {layout.cells()} cells")
