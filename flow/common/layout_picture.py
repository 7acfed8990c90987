# =============================================================================
# layout_picture.py
# Small PNG of instance boxes, coloured by unit
# =============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "560"))

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0x637939]

# Read boxes
die = None
groups = {}
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        name = fields[0]
        box = [float(value) for value in fields[1:5]]
        if name == "die":
            die = box
        else:
            groups.setdefault(name, []).append(box)

# Keep the larger units apart, fold the rest into one colour
ranked = sorted((group for group in groups if group != "macro"),
                key=lambda group: -len(groups[group]))
named = ranked[:len(palette) - 1]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_of = {}

def layer_for(group):
    key = group if group in named or group == "macro" else "other"
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0, key)
    return layer_of[key]

for group, items in groups.items():
    layer = layer_for(group)
    for x0, y0, x1, y1 in items:
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                     db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                     db.DPoint(die[0], die[1])], 1.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index

for number, (key, layer) in enumerate(layer_of.items()):
    properties = lay.LayerProperties()
    properties.source = f"{number + 1}/0@1"
    colour = 0x404040 if key == "macro" else (0xcccccc if key == "other" else palette[named.index(key)])
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if key == "macro" else 0
    properties.name = key
    view.insert_layer(view.end_layers(), properties)

properties = lay.LayerProperties()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.fill_color = 0x000000
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
height = int(width * (die[3] - die[1] + 10) / (die[2] - die[0] + 10))
view.save_image(png_file, width, height)

legend = ", ".join(named)
print(f"layout_picture: {png_file}, units in colour order: {legend}")
