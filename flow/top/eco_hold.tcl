# Top hold ECO at the fast corner in one mode, on the final route

# Sign-off read hold -7.8 ps at FF in shift on the register port's inputs
# (csr_wdata to u_register_port.command_wdata) where the earlier hold round
# had read +10.0 ps. That round loaded all three corners and read the SDC
# before the parasitics, so the port budgets' reference register was chosen
# from unannotated arrivals and as a compromise between corners: with the
# same database and sign-off's parasitics, that session read +7.1 ps and a
# session with the fast corner alone, the parasitics read first, read
# -7.8 ps as sign-off did. This round therefore loads the fast corner alone,
# in sign-off's order, and repairs hold there. The slew repair follows in a
# session of its own at the slow corner (eco_electrical.tcl).
#
# TOP_HOLD_MODE names the mode (shift unless set), since a session can hold
# only one mode's port budgets. TOP_HOLD_ROUTE = 1 routes the changed nets
# globally at the end, for a database that goes to detailed routing next.
source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder

# Load the fast corner, the routed top and its parasitics, then the SDC
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
foreach file [eco_corner_libraries fast $macro_libs] {
  read_liberty $file
}
read_db $::env(TOP_HOLD_INPUT)
read_spef $::env(TOP_HOLD_SPEF)
set mode [expr {[info exists ::env(TOP_HOLD_MODE)] ? $::env(TOP_HOLD_MODE) : "shift"}]
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_dont_use
eco_report hold_${mode}_before
report_checks -path_delay min -format end -group_path_count 20 -digits 1
set snapshot [eco_snapshot]

# Repair hold and place the new cells
# A margin of 15 ps put 3,863 hold buffers in on the three-corner session,
# so the margin stays at the first round's 10 ps.
eco_remove_fill
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report hold_${mode}_repaired
report_checks -path_delay min -format end -group_path_count 20 -digits 1
eco_legalize $snapshot

# Take the wires off the changed nets
# Unless TOP_HOLD_ROUTE is 1, a later session routes them.
eco_unroute_changed $snapshot
if {[info exists ::env(TOP_HOLD_ROUTE)] && $::env(TOP_HOLD_ROUTE)} {
  filler_placement $::env(FILL_CELLS)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  source flow/top/route_layers.tcl
  set kept [eco_keep_guides]
  global_route -allow_congestion
  eco_restore_guides $kept
}
write_db $::env(TOP_HOLD_OUTPUT)
puts "ECO: $::env(TOP_HOLD_OUTPUT) written"
