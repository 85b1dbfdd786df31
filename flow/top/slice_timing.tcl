# Interim slice timing model

# Until the routed slice has its own views, the top reads timing models of a
# slice with its trial clock tree, one corner a session. Their figures are
# estimates, because the slice is not routed. An ideal clock would give the
# clock pin the whole unbuffered clock net as its load and latency.
set corner $::env(TOP_VIEWS_CORNER)
set library [dict get {SS slow TT typ FF fast} $corner]
set views $::env(TOP_VIEWS)
file mkdir $views

# Read the corner's cells and the slice
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TOP_VIEWS_DATABASE)

# Read the flow's constraints with the tree, without a driver on the clock port
set ::env(SLICE_TIMING_VIEWS) 1
set ::clock_tree_built 1
source constraints/ahc_slice.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the model
puts "Slice timing at $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ahc_slice_$library $views/ahc_slice_$library.lib
puts "Slice timing model: $views/ahc_slice_$library.lib from $::env(TOP_VIEWS_DATABASE)"
