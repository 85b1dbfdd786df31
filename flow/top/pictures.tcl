# Layout pictures

set picture_stem $::env(TOP_REPORTS)/$::env(TOP_PICTURE)
gui::save_display_controls
gui::clear_highlights -1
gui::clear_selections
gui::fit

# Draw the cells with the slices and the keep-out
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Shape Types/*" visible true

# Overlay the congestion map once routed
if {[string match congestion* $::env(TOP_PICTURE)]} {
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::dump_heatmap Routing $picture_stem.csv
}
save_image -width 2400 $picture_stem.png
gui::restore_display_controls
