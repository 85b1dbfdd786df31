# Top sign-off ECO

source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder

# Load the routed top with the slice's routed views, cells first
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
eco_read_libraries_once $macro_libs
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

# Time both modes at every corner in one session
# func holds scan_en at 0 as sign-off does, and shift leaves it free, so
# that its hold repair sees the shift and capture paths.
set ::clock_tree_built 1
eco_define_scenes $macro_libs $::env(TOP_SDC) {func shift} $::env(TOP_ECO_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_dont_use
eco_report before
set snapshot [eco_snapshot]

# Start the incremental global route
source flow/top/route_layers.tcl
global_route -start_incremental

# Take out the fill
eco_remove_fill

# Repair slew, setup and hold in both modes
# Pin swaps, cloning and buffer removal are left out, because they change a
# net's pins without touching a cell on it.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report repaired
foreach scene {slow fast shift_slow shift_fast} {
  puts "ECO repaired, scene $scene:"
  report_checks -path_delay max -scenes $scene -format end -digits 1
  report_checks -path_delay min -scenes $scene -format end -digits 1
}

# Place the new cells and fill the gaps again
# The fill goes back before detailed routing, so that the unchanged cells
# keep the neighbours that their wires were routed against.
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
global_connect

# Route the changed nets globally
# Detailed routing follows in a session of its own (eco_route.sh).
eco_unroute_changed $snapshot
global_route -end_incremental
write_db $::env(TOP_ECO_OUTPUT)
puts "ECO: $::env(TOP_ECO_OUTPUT) written"
