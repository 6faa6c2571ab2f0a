"""Small PNG of the ECO over the final GDS: the new routes in red, the spare cells that the ECO used
in blue and the outlines of their groups in black, over the cells and the top metals drawn faint.

python eco/eco_picture.py GDS LYP SHAPES.json PICTURE.png
"""
import json
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit(__doc__.strip())
source, properties, shapes_file, target = sys.argv[1:]
with open(shapes_file) as data:
    shapes = json.load(data)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, True)
view.load_layer_props(properties)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

shown = {"Activ", "TopMetal2", "EdgeSeal"}
for layer in view.each_layer():
    name = (layer.name or "").split(".")[0].split(" ")[0]
    layer.visible = name in shown and layer.source_datatype == 0
    layer.fill_color = 0xe4e4e4 if name == "Activ" else 0xf0d8b0
    layer.frame_color = layer.fill_color

# Wires are drawn 3 um wide so that they show at this scale.
overlays = (("wires", 1000, 0xe00000, 3.0), ("groups", 1001, 0x000000, 0.0), ("cells", 1002, 0x0050ff, 2.0))
for key, number, colour, grow in overlays:
    index = layout.layer(number, 0)
    for x1, y1, x2, y2 in shapes[key]:
        box = db.DBox(x1, y1, x2, y2)
        top.shapes(index).insert(box.enlarged(grow / 2, grow / 2) if grow else box)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = key
    node.fill_color = colour
    node.frame_color = colour
    # groups as outlines only
    node.dither_pattern = 0 if key != "groups" else 1
    node.width = 2 if key == "groups" else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
# the region of the fix, with a margin
boxes = [db.DBox(*box) for key in ("wires", "groups") for box in shapes[key]]
region = boxes[0]
for box in boxes[1:]:
    region += box
view.zoom_box(region.enlarged(60, 60))
view.save_image(target, 900, 640)
print(f"eco_picture: wrote {target}")
