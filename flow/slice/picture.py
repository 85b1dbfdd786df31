"""Slice placement picture."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colours by kind of instance
STYLES = {
    "macro": 0xc03030,
    "logic": 0x7090c0,
    "buffer": 0x40a040,
    "flop": 0x203070,
    "gate": 0xe08000,
    "tap": 0x909090,
    "pin": 0xd000d0,
}

boxes_path, png_path = sys.argv[1:3]
print(f"Drawing {boxes_path}")

# Build a layout with a layer for each kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ahc_slice")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLES, start=1)}
outline = layout.layer(100, 0)
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (float(value) for value in numbers)
        box = db.DBox(x1, y1, x2, y2)
        if kind == "die":
            top.shapes(outline).insert(box)
        elif kind in layers:
            top.shapes(layers[kind]).insert(box)
        else:
            sys.exit(f"picture.py: unknown kind {kind}")

# Draw it, the macros and pins solid, the cells lightly hatched
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in STYLES.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(STYLES).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind in ("macro", "pin", "gate") else 5
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = "100/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.width = 2
view.insert_layer(view.end_layers(), frame)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1500, 1050)
print(f"Wrote {png_path}")
