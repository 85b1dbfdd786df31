# Top slew and hold ECO in shift, on the final route

# Sign-off read hold -12.1 ps at FF in shift on the register port's inputs
# (csr_wdata to u_register_port.command_wdata) after the first ECO had left
# +10.0 ps there, because the channel and clock stages came after it. This
# round repairs hold again on their route.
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

# Size up the drivers of the output ports at the channel mouths
# On the channel route these ports still read up to 436 ps, because each is
# driven through 130 um of M5 by a BUFx2 or BUFx4 at the spine's edge, and
# repair_design left them. A BUFx12f takes the driver's share of the
# transition to a few tens of ps.
eco_remove_fill
source flow/top/spine.tcl
set dbu [$block getDbUnitsPerMicron]
set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
set resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set offset [expr {fmod($x - $core_left + $channel_width, $column_pitch)}]
  if {$x < $core_left + $slice_width || $offset > $channel_width || ($y > $spine_bottom && $y < $spine_top)} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [regexp {^BUFx[1-4]_} [$master getName]]} {
      replace_cell [[$iterm getInst] getName] $strong
      incr resized
    }
  }
}
puts "ECO: $resized drivers of ports at the channel mouths sized up to BUFx12f"

# Size up the buffers and inverters that drive the remaining slow pins
# repair_design estimates the wires from placement, so it missed long routed
# nets behind a BUFx4f or an INVx1.
set report $::eco_folder/sized_electrical.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set drivers {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $file
set sized 0
foreach name [dict keys $drivers] {
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {^BUFx([1-9]|10)f?_ASAP7_75t_[LRS]+$} $master]} {
    replace_cell $name $strong
    incr sized
  } elseif {[regexp {^INVx[1-4]_ASAP7_75t_[LRS]+$} $master]} {
    replace_cell $name [lindex [get_lib_cells */INVx8_ASAP7_75t_R] 0]
    incr sized
  }
}
puts "ECO: [dict size $drivers] drivers of slow pins, $sized of them sized up"
eco_report design_repaired

# Repair hold and place the new and resized cells
# A margin of 15 ps put 3,863 hold buffers in, so the margin stays at the
# first round's 10 ps.
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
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
