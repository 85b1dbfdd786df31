# Slice sign-off ECO

source flow/common/eco.tcl
set ::eco_folder $::env(SLICE_ECO_REPORTS)
file mkdir $::eco_folder

# Load the routed slice at every corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_libs {}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  lappend macro_libs [dict create slow $lib_dir/$macro.lib typical $lib_dir/$macro.lib fast $lib_dir/$macro.lib]
}
eco_load_libraries $macro_libs
read_db $::env(SLICE_ROUTED)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the routed parasitics
# One set of extraction rules serves every corner.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(SLICE_ECO_SPEF)
}
eco_dont_use
eco_report before
set snapshot [eco_snapshot]

# Start the incremental global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Remove the bottom row
# Its ground rail lies on the outline, where the grid has no via to the M5
# straps, so its cells were cut off from VSS. It holds only taps, decaps and
# the edge cell. The row above has taps of its own in the n-well that both
# rows share.
set bottom_row {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    lappend bottom_row $row
  }
}
if {[llength $bottom_row] > 1} {
  error "eco.tcl: found [llength $bottom_row] rows on the outline"
}
if {[llength $bottom_row] == 0} {
  puts "ECO: no row on the outline (the floorplan removed it)"
} else {
  set bottom_box [[lindex $bottom_row 0] getBBox]
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box yMin] != 0 || [$box xMin] < [$bottom_box xMin] || [$box xMax] > [$bottom_box xMax]} {
      continue
    }
    if {![regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]] && ![string match PHY_EDGE* [$inst getName]]} {
      error "eco.tcl: [$inst getName] ([[$inst getMaster] getName]) holds logic in the bottom row"
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set rail_shapes 0
  foreach net [list [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape yMin] < 0 && [$shape yMax] <= 20 && [$shape xMin] >= [$bottom_box xMin] - 100} {
          odb::dbSBox_destroy $shape
          incr rail_shapes
        }
      }
    }
  }
  odb::dbRow_destroy [lindex $bottom_row 0]
  puts "ECO: bottom row removed with $removed cells and $rail_shapes rail shapes"
}

# Take out the fill
eco_remove_fill

# Buffer the scan ports
# The chains were stitched after the ports were buffered, so each scan input
# meets its first flop and each scan output its AND gate directly.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
    -buffer_name scan_port_buffer_$port_buffers -net_name scan_port_net_$port_buffers
  incr port_buffers
}
puts "ECO: $port_buffers scan port buffers"

# Upsize the clock buffers that drive slow edges
# Sign-off allows 60 ps of clock slew at the typical corner. A design-wide
# limit of 55 ps at that corner finds the clock pins over it, and their
# drivers grow one size a round.
set steps {BUFx4_ BUFx6f_ BUFx8_ BUFx12f_ BUFx16f_ BUFx24_}
for {set round 1} {$round <= 3} {incr round} {
  set_max_transition 55 [current_design]
  report_check_types -max_slew -violators -scenes typical > $::eco_folder/clock_slew_$round.rpt
  set_max_transition 320 [current_design]
  set file [open $::eco_folder/clock_slew_$round.rpt]
  set drivers {}
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    if {![regexp {/(CLK|clk|rclk|wclk)$} $pin_name] && ![regexp {^(clkbuf_|clkload)} $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco.tcl: no pin $pin_name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      # Look the cell up by object, since the timer escapes the brackets
      # of a gate clone's name and findInst then returns NULL
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  close $file
  puts "ECO: clock slew round $round, [llength $drivers] drivers"
  if {[llength $drivers] == 0} {
    break
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $steps [lindex [regexp -inline {^BUFx[0-9]+f?_} $master] 0]]
    if {$step < 0 || $step == [llength $steps] - 1} {
      puts "ECO: clock driver [$inst getName] ($master) has no larger size"
      continue
    }
    set larger [string map [list [lindex $steps $step] [lindex $steps [expr {$step + 1}]]] $master]
    puts "ECO: clock driver [$inst getName] $master to $larger"
    replace_cell [$inst getName] $larger
  }
}

# Repair slew and setup
# Pin swaps, cloning and buffer removal are left out, because they change a
# net's pins without touching a cell on it.
repair_design -slew_margin 15 -cap_margin 10

# Split the loads of nets that still have slow edges
# repair_design estimates its own wires (EST-0027, wire load models), so it
# misses nets whose extracted wire breaks the limit: in slice-8 two BUFx10
# placement buffers drove 54 loads each at 379 ps, and a BUFx24 in their
# place still gave 365 ps, so the wire, not the driver, sets the edge. A
# design-wide limit of 300 ps at the slow corner, read with the extracted
# parasitics, finds the pins over it; each such net's loads are cut by x
# into four groups, each behind a buffer of its own at the group's centre.
set_max_transition 300 [current_design]
report_check_types -max_slew -violators -scenes slow > $::eco_folder/data_slew.rpt
set_max_transition 320 [current_design]
set file [open $::eco_folder/data_slew.rpt]
set slow_nets {}
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $slow_nets [get_full_name $net]] < 0} {
    lappend slow_nets [get_full_name $net]
  }
}
close $file
set split_buffers 0
foreach net_name $slow_nets {
  set net [get_nets $net_name]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 8} {
    puts "ECO: net $net_name has slow edges on [llength $loads] loads, left to repair_design"
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups 4
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set members [lrange $loads $first $last]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lappend pins [lindex $member 0]
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]]
    insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_R -location $location \
      -buffer_name eco_split_buffer_$split_buffers -net_name eco_split_net_$split_buffers
    incr split_buffers
  }
  puts "ECO: net $net_name split into $groups groups of [llength $loads] loads"
}
puts "ECO: $split_buffers buffers split the loads of [llength $slow_nets] nets with slow edges"
# Setup is repaired by sizing alone. This session has extracted parasitics
# only for the routed nets, so a buffer that splits a net's loads is timed
# without its new wires: in release-8 two such buffers on the worst path
# took the slice from -15.6 ps at this step to -55.0 ps in the final report.
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 8 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_report repaired

# Place the new cells and fill the gaps again
# The fill goes back before detailed routing, so that the unchanged cells
# keep the neighbours that their wires were routed against.
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Route the changed nets globally
# Detailed routing follows in a session of its own (eco_route.sh).
eco_unroute_changed $snapshot
global_route -end_incremental
write_db $::env(SLICE_ECO_OUTPUT)
puts "ECO: $::env(SLICE_ECO_OUTPUT) written"
