"""Top layout picture."""

import sys

import klayout.lay as lay

gds_path, layers_path, png_path = sys.argv[1:4]
print(f"Drawing {gds_path}")

# Draw every level of the merged layout with the kit's layer colours
view = lay.LayoutView()
view.load_layout(gds_path, False)
view.load_layer_props(layers_path)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 800)
print(f"Wrote {png_path}")
