# Layout picture
# usage: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG -rd width=PIXELS flow/picture.py
import os
import sys

import pya

if not os.path.isfile(gds):
    print(f"picture: cannot read {gds}")
    sys.exit(1)

# draw every level of the hierarchy
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Size the picture to the layout's aspect, so that a wide die keeps its shape.
box = view.active_cellview().cell.dbbox()
pixels = int(width)
height = max(100, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
print(f"picture: {out}, {pixels} x {height} pixels, {os.path.getsize(out) // 1024} KB")
