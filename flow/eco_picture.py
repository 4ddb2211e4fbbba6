"""Picture of a metal-only change: the layout's cells and macros, the rewired spares and the rerouted nets."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report, image = sys.argv[1:4]
lef_files = sys.argv[4:]

# Read the cells, the rewired spares and the rerouted nets from the change's report
text = open(report).read()
cells = sorted(set(re.findall(r"\b(spare_\d+_sg13g2_\w+?_\d+)/", text)))
routed = re.search(r"(\d+) nets routed again: (.*)", text)
if not cells or not routed:
    sys.exit("eco_picture: the report names no rewired spare or rerouted net")
nets = {name.strip().replace("\\", "") for name in routed.group(2).split(",")}

# Load the layout's abstracts without wires
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.produce_routing = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 236/0"
options.lefdef_config = config
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
cell_marks = layout.layer(1000, 0)
net_marks = layout.layer(1001, 0)

# Mark each rewired spare with a square and draw each rerouted net's wires
definition = open(def_file).read()
components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    if match.group(1) in cells:
        x, y = int(match.group(2)), int(match.group(3))
        top.shapes(cell_marks).insert(db.Box(x - 10000, y - 10000, x + 10000, y + 10000))
routing = definition[definition.index("\nNETS"):definition.index("END NETS")]
drawn = 0
for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", routing, re.S | re.M):
    if match.group(1).replace("\\", "") not in nets:
        continue
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", segment):
            x = points[-1].x if x == "*" else int(x)
            y = points[-1].y if y == "*" else int(y)
            points.append(db.Point(x, y))
        if len(points) > 1:
            top.shapes(net_marks).insert(db.Path(points, 3000))
    drawn += 1

# Colour the marks and draw the whole block
view.add_missing_layers()
colours = {1000: 0xff2020, 1001: 0xffff00}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in colours:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(image, 900, 900)
print(f"eco_picture: {len(cells)} spares and {drawn} nets marked in {image}")
