# Slice layout picture

# Show the cells and macros, the power straps on M5 and M6, and the clock
# nets on M3 to M6 highlighted, so that each can be told apart at a small
# size. No other net is drawn.
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true

# Highlight the clock tree's wires
select -type Net -filter "Signal Type=CLOCK" -highlight 3
save_image -width 1600 $::env(SLICE_PICTURE)
