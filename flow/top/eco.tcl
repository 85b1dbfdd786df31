# Top sign-off ECO

source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder

# Load the routed top at every corner with the slice's routed views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set views $::env(TOP_ECO_SLICE_VIEWS)
eco_load_libraries [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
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

# Read the functional constraints with scan_en free
# Shift paths then get hold repair while func is timed.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}
eco_report func_before
set snapshot [eco_snapshot]

# Start the incremental global route
source flow/top/route_layers.tcl
global_route -start_incremental

# Take out the fill
eco_remove_fill

# Repair slew, setup and hold in func
# Pin swaps, cloning and buffer removal are left out, because they change a
# net's pins without touching a cell on it.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report func_repaired

# Repair hold in shift
# test_mode selects core_clk for the register-port domain, so the command
# registers meet the core domain within one clock.
set SIGNOFF_MODE shift
read_sdc $::env(TOP_SDC)
eco_report shift_before
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report shift_repaired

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
