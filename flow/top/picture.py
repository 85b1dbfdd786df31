"""Top layout picture."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colours by kind, drawn in this order
STYLES = {
    "slice": (0xf0d0d0, 0),
    "cell": (0x7090c0, 0),
    "flop": (0x203070, 0),
    "strap": (0xa0a0a0, 2),
    "clock": (0x20a020, 0),
    "bus": (0xd000d0, 0),
    "trunk": (0xe06000, 0),
}

boxes_path, png_path = sys.argv[1:3]
area = [float(value) for value in sys.argv[3:7]] if len(sys.argv) >= 7 else None
print(f"Drawing {boxes_path}")

# Build a layout with a layer for each kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ahc_cluster")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLES, start=1)}
outline = layout.layer(100, 0)
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        box = db.DBox(*(float(value) for value in numbers))
        if kind == "die":
            top.shapes(outline).insert(box)
        elif kind in layers:
            top.shapes(layers[kind]).insert(box)
        else:
            sys.exit(f"picture.py: unknown kind {kind}")

# Widen the trunk and bus wires so that they show at a small size
grow = 0.6 if area is None else 0.1
for kind in ("trunk", "bus", "clock"):
    region = db.Region(top.begin_shapes_rec(layers[kind])).sized(int(grow / layout.dbu))
    top.shapes(layers[kind]).clear()
    top.shapes(layers[kind]).insert(region.merged())

# Draw the slices lightly, the cells solid and the straps hatched
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (colour, dither) in STYLES.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(STYLES).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 1 if kind == "slice" else 0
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
if area:
    view.zoom_box(db.DBox(*area))
else:
    view.zoom_fit()
view.save_image(png_path, 1600, 800 if area is None else 1000)
print(f"Wrote {png_path}")
