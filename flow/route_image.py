# Routed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: route_image.py GDS PNG")
gds_file, png_file = sys.argv[1], sys.argv[2]

# Metal layers of the kit, drawn bottom up with solid fills
# Flat colors keep the picture small, since dense dithering compresses badly.
metals = [
    ("met1", 68, 20, 0x3060c0),
    ("met2", 69, 20, 0xc03030),
    ("met3", 70, 20, 0x30a040),
    ("met4", 71, 20, 0xd0a020),
    ("met5", 72, 20, 0x707070),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.active_cellview_index = index
view.clear_layers()
for name, layer, datatype, color in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png_file, 720, 800, 0, 1, 0, db.DBox(), False)
print(f"route_image: wrote {png_file}")
