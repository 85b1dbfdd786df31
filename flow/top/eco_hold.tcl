# Top hold ECO in shift, on the final route

# Sign-off read hold -12.1 ps at FF in shift on the register port's inputs
# (csr_wdata to u_register_port.command_wdata) after the first ECO had left
# +10.0 ps there, because the channel and clock stages came after it. This
# round repairs hold again on their route, with a margin of 15 ps. A margin
# of 35 ps put 19,819 endpoints under repair.
source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)

# Load the routed top with the slice's routed views
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
eco_load_libraries $macro_libs
read_db $::env(TOP_HOLD_INPUT)
set block [ord::get_db_block]

# Time shift at every corner
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(TOP_HOLD_SPEF)
}
eco_dont_use
eco_report hold_before
set snapshot [eco_snapshot]

# Repair hold and place the buffers
eco_remove_fill
repair_timing -hold -hold_margin 15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report hold_repaired
report_checks -path_delay min -corner fast -format end -digits 1
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Route the changed nets globally, with the routed nets' guides kept
source flow/top/route_layers.tcl
eco_unroute_changed $snapshot
set kept [eco_keep_guides]
global_route -allow_congestion
eco_restore_guides $kept
write_db $::env(TOP_HOLD_OUTPUT)
puts "ECO: $::env(TOP_HOLD_OUTPUT) written"
