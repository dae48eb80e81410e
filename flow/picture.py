"""Draws the final layout to a PNG.

python3 flow/picture.py PLATFORM_DIR GDS PNG
"""
import sys

import klayout.lay as lay

platform, gds_path, png_path = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds_path)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")

# signal metals and the SRAM outlines; implants, wells and the wide supply straps would cover the rest
shown = {f"M{level} drawing" for level in range(2, 8)} | {"BOUNDARY drawing"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = " ".join(node.name.split()[-2:]) in shown
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 700)
print(f"picture: wrote {png_path}")
