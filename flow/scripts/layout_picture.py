"""Layout picture of a level"""

import os
import sys

import klayout.lay

# GDS in, PNG out, and optionally a comma-separated list of layers
gds_file, png_file = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Routing layers of the kit's stream map, each in its own colour
metals = {
    "M2": (20, 0, 0x4a7fd4),
    "M3": (30, 0, 0xd45a4a),
    "M4": (40, 0, 0x3aa55a),
    "M5": (50, 0, 0xe0a020),
    "M6": (60, 0, 0x9a4ad4),
    "M7": (70, 0, 0x707070),
}

# Keep the layers named, if a list is given
if len(sys.argv) > 4:
    names = sys.argv[4].split(",")
    metals = {name: metals[name] for name in names}

# Draw every level of the hierarchy, metal only, without cell frames
print(f"layout picture of {gds_file}", flush=True)
view = klayout.lay.LayoutView()
view.load_layout(gds_file, False)
view.clear_layers()
for name, (layer, datatype, colour) in metals.items():
    properties = klayout.lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_file, size, size)
print(f"wrote {png_file} ({os.path.getsize(png_file)} bytes)", flush=True)
