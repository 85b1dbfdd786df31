# Top sign-off ECO

source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder

# Load the top after the shift session, with the slice's routed views
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
eco_load_libraries $macro_libs
read_db $::env(TOP_ECO_SHIFT_OUTPUT)
set block [ord::get_db_block]

# Time func at every corner
# Each mode gets a session of its own, because two modes whose port budgets
# refer to a clock pin crashed OpenSTA in one session. The shift session ran
# first and left its hold buffers placed.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}
eco_dont_use
eco_report before

# Read the routed database's cells and nets, as the shift session found them
set file [open $::env(TOP_ECO_SNAPSHOT)]
set snapshot [read $file]
close $file

# Start the incremental global route
source flow/top/route_layers.tcl
global_route -start_incremental
eco_mark_changed $snapshot

# Take out the fill
eco_remove_fill

# Repair slew, setup and hold
# Pin swaps, cloning and buffer removal are left out, because they change a
# net's pins without touching a cell on it.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report repaired
foreach corner {slow fast} {
  puts "ECO repaired, corner $corner:"
  report_checks -path_delay max -corner $corner -format end -digits 1
  report_checks -path_delay min -corner $corner -format end -digits 1
}

# Place the new cells and fill the gaps again
# The fill goes back before detailed routing, so that the unchanged cells
# keep the neighbours that their wires were routed against.
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Route the changed nets globally
# Detailed routing follows in a session of its own (eco_route.sh).
eco_unroute_changed $snapshot
global_route -end_incremental
write_db $::env(TOP_ECO_OUTPUT)
puts "ECO: $::env(TOP_ECO_OUTPUT) written"
