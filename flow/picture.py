"""Draw a placed database's outline dump as a small PNG."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Read the dump into one layer per kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, kind in enumerate(["die", "cell", "tap", "macro", "pin"]):
    layers[kind] = layout.layer(number + 1, 0)
with open(boxes_file) as stream:
    for line in stream:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
print(f"picture: {sum(1 for _ in open(boxes_file))} boxes")

# Colour the kinds and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x000000, "cell": 0x4a90d9, "tap": 0x9b9b9b, "macro": 0xd0021b, "pin": 0x2ca02c}
view.clear_layers()
for kind, index in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0 if kind in ("cell", "pin") else (1 if kind == "die" else 5)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 480, 640)
print(f"picture: wrote {png_file}")
