# Top sign-off ECO in shift

source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder

# Load the routed top with the slice's routed views
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
eco_load_libraries $macro_libs
read_db $::env(TOP_ROUTED)
set block [ord::get_db_block]

# Connect the supplies of the trunk and repair cells
# The trunk and the route repair added cells after the grid's last
# global_connect, so their supply pins were on no net.
# global_connect skips cells marked do-not-touch, as the trunk's are.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Time shift at every corner
# In shift, test_mode gives the register-port domain core_clk, so its paths
# to and from the core domain get hold checks that func does not have.
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}
eco_dont_use
eco_report shift_before

# Record the routed database's cells and nets for the func session
set snapshot [eco_snapshot]
set file [open $::env(TOP_ECO_SNAPSHOT) w]
puts $file $snapshot
close $file

# Repair hold and place the buffers
eco_remove_fill
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report shift_repaired
report_checks -path_delay min -corner fast -format end -digits 1
eco_legalize $snapshot
write_db $::env(TOP_ECO_SHIFT_OUTPUT)
puts "ECO: $::env(TOP_ECO_SHIFT_OUTPUT) written"
