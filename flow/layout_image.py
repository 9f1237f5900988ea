# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py BOXES PNG")
boxes_file, png_file = sys.argv[1], sys.argv[2]

# Colors by kind: frame, fill, dither pattern
styles = {
    "outline": (0x000000, 0xffffff, 1),
    "cell": (0x4a7fc0, 0x4a7fc0, 0),
    "macro": (0x606060, 0xd8d8d8, 0),
    "pin": (0xc03020, 0xc03020, 0),
}

layout = db.Layout()
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles, 1)}

# Read the boxes, in database units
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *values = line.split()
        numbers = [int(value) for value in values]
        if kind == "units":
            layout.dbu = 1.0 / numbers[0]
        elif kind == "outline":
            points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
            top.shapes(layers[kind]).insert(db.Polygon(points))
        elif kind == "pin":
            # Pins are drawn 10 um deep so that they show at this scale
            box = db.Box(*numbers).enlarged(round(5.0 / layout.dbu))
            top.shapes(layers[kind]).insert(box)
        else:
            top.shapes(layers[kind]).insert(db.Box(*numbers))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for kind, (frame, fill, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 720, 800)
print(f"layout_image: wrote {png_file}")
