# Clock trunk trial route

# Read the placed top and build the trunk on it, or keep the trunk of a
# database that already has one
foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $file
}
read_db $::env(TOP_TRIAL_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TOP_TRIAL_BUILD)} {
  source flow/top/clock_trunk.tcl
  detailed_placement
  check_placement
}

# Keep only the trunk's buffers and the slices
# The detailed router's pin access over every cell of the top takes over an
# hour, so the other cells are removed once the trunk is legalized. The
# wires then see the power grid and the slices but no signal neighbours, so
# their capacitance is a lower bound.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]] && [[$inst getMaster] getName] ne "ahc_slice"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Trunk trial: $removed other cells removed"

# Route the trunk nets alone, with the flow's layers
source flow/top/route_layers.tcl
set names [list core_clk]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_trunk_* $name] && ![string match clock_trunk_tap* $name]} {
    lappend names [[[$inst findITerm Y] getNet] getName]
  }
}
puts "Trunk trial: routing [llength $names] nets"
set_nets_to_route $names
global_route -verbose
if {$::env(TOP_TRIAL_GUIDES)} {
  source flow/top/trunk_guides.tcl
}
detailed_route -output_drc $::env(TOP_TRIAL_DRC) -verbose 1
write_db $::env(TOP_TRIAL_OUTPUT)
puts "Trunk trial: $::env(TOP_TRIAL_OUTPUT) written"
