"""Small PNG of the placed design, drawn by KLayout from the boxes that place.tcl lists.

python flow/picture.py BOXES.txt PICTURE.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit(__doc__.strip())
source, target = sys.argv[1:]

# kind: layer, fill, frame, drawn in this order
kinds = {
    "die": (0, 0xf4f4f4, 0x606060),
    "core": (1, 0xffffff, 0xa0a0a0),
    "cell": (2, 0x7fa7d8, 0x7fa7d8),
    "blockage": (3, 0xf0c070, 0xc08020),
    "sram": (4, 0x4a8a4a, 0x1e4a1e),
    "pad": (5, 0x9a7ab8, 0x4a2a68),
    "strap": (6, 0xd07070, 0xd07070),
}

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {kind: picture.layer(number, 0) for kind, (number, _, _) in kinds.items()}
counts = dict.fromkeys(kinds, 0)
with open(source) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind not in kinds or len(corners) != 4:
            sys.exit(f"picture: unreadable line: {line.strip()}")
        canvas.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))
        counts[kind] += 1
if not counts["die"] or not counts["sram"]:
    sys.exit(f"picture: {source} lacks the die or the SRAMs")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for kind, (number, fill, frame) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "strap" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(target, 900, 900)
print(f"picture: {target} ({', '.join(f'{count} {kind}' for kind, count in counts.items())})")
