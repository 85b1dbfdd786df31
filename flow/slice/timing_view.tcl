# Slice timing view at one corner

# Write each corner in a session of its own. With several corners loaded,
# the fast view takes the slow corner's clock-to-output, which hides hold
# misses at the top.
set corner $::env(SLICE_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view_name [dict get {slow slow typical typ fast fast} $corner]

# Load the corner's cells and the macros' typical views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach pattern [list AO_${vt}VT_${suffix}_nldm_211120 INVBUF_${vt}VT_${suffix}_nldm_220122 \
    OA_${vt}VT_${suffix}_nldm_211120 SIMPLE_${vt}VT_${suffix}_nldm_211120 SEQ_${vt}VT_${suffix}_nldm_220123] {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${pattern}.lib*]
    if {[llength $files] != 1} {
      error "timing_view.tcl: found [llength $files] files for asap7sc7p5t_${pattern}"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read the routed slice and its parasitics
# An early view reads the slice after its clock tree, with placement
# parasitics, so that the top can start before the slice is routed.
if {[info exists ::env(SLICE_VIEW_ODB)]} {
  read_db $::env(SLICE_VIEW_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $::env(SLICE_RESULTS)/6_final.odb
  read_spef $::env(SLICE_RESULTS)/6_final.spef
}

# Read the constraints with the built tree, the clock port undriven
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view
set view $::env(SLICE_VIEWS)/ahc_slice_${view_name}.lib
write_timing_model -library_name ahc_slice_${view_name} $view
puts "Timing view: $corner corner written to $view"
