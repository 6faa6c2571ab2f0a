"""Small PNG of the final GDS, drawn by KLayout with the kit's layer colours.

python flow/final_picture.py GDS LYP PICTURE.png
"""
import sys

import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit(__doc__.strip())
source, properties, target = sys.argv[1:]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, True)
view.load_layer_props(properties)

# drawn layers only, without the fill
shown = {"Activ", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "Passiv", "EdgeSeal"}
for layer in view.each_layer():
    name = (layer.name or "").split(".")[0].split(" ")[0]
    layer.visible = name in shown and layer.source_datatype == 0
view.max_hier()
view.zoom_fit()
view.save_image(target, 640, 640)
print(f"final_picture: wrote {target}")
