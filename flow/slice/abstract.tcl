# Slice abstract

read_db [expr {[info exists ::env(SLICE_VIEW_ODB)] ? $::env(SLICE_VIEW_ODB) : "$::env(SLICE_RESULTS)/6_final.odb"}]

# Write the LEF with every routing layer blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/ahc_slice_abstract.lef
puts "Abstract: $::env(SLICE_VIEWS)/ahc_slice_abstract.lef"
