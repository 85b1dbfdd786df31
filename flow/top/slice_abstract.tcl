# Interim slice abstract

# Until the routed slice has its own views, the top reads an abstract of the
# slice floorplan, which has the final outline, pins and power pins.
file mkdir [file dirname $::env(TOP_VIEWS_LEF)]
read_db $::env(TOP_VIEWS_FLOORPLAN)
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS_LEF)
puts "Slice abstract: $::env(TOP_VIEWS_LEF) from $::env(TOP_VIEWS_FLOORPLAN)"
