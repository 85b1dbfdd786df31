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

# Put repeaters on the long wires that still have slow edges
# repair_design estimates its own wires, so it leaves long routed wires
# alone whose extracted edge breaks the limit: on top-6 the scan chain ends
# ran from the spine down a channel to the south edge at up to 884 ps. A
# limit of 300 ps at SS, read with the extracted parasitics, finds each such
# load pin, and its wire from the driver gets a repeater every 90 um along
# the route's Manhattan path, first in x and then in y, as the channels run.
set_max_transition 300 [current_design]
report_check_types -max_slew -violators -corner slow > $::eco_folder/long_wires.rpt
set_max_transition 320 [current_design]
set file [open $::eco_folder/long_wires.rpt]
set slow_loads {}
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $pin_name]
  if {[llength [get_ports -quiet $pin_name]] == 1} {
    lappend slow_loads [list port $pin_name]
  } else {
    # Bus bits of a slice pin match only unescaped, register pins only escaped
    set pin {}
    foreach candidate [list $pin_name $pattern] {
      if {[llength [get_pins -quiet $candidate]] == 1} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      error "eco.tcl: no single pin $pin_name"
    }
    if {[get_property [get_pins $pin] direction] eq "input"} {
      lappend slow_loads [list pin $pin]
    }
  }
}
close $file
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach load $slow_loads {
  lassign $load kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm [get_full_name [get_ports $name]]]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set load_pin [get_ports $name]
  } else {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set load_pin [get_pins $name]
  }
  set load_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set load_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    puts "ECO: $name has no cell driver, left as it is"
    continue
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  set count [expr {int(ceil($length / 90.0)) - 1}]
  # Clock wires get clock buffers, since an RVT BUFx4 at the end of a long
  # clock wire took 128 ps at SS on a rebuilt top
  set repeater_cell [expr {[$net getSigType] eq "CLOCK" ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
  # A register drives a short wire with a slow edge only through a heavy
  # load, which a repeater beside it takes off.
  set beside_driver [expr {$kind eq "pin" && $count == 0 && $length >= 10.0 \
    && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]}]
  if {$kind eq "port" || $beside_driver} {
    set count [expr {max(1, $count)}]
  }
  for {set index $count} {$index >= 1} {incr index -1} {
    if {$beside_driver} {
      set along 2.0
    } elseif {$kind eq "port" && $index == $count} {
      set along [expr {$length - 2.0}]
    } else {
      set along [expr {$length * $index / ($count + 1.0)}]
    }
    set run_x [expr {min($along, abs($load_x - $driver_x))}]
    set x [expr {$driver_x + ($load_x >= $driver_x ? $run_x : -$run_x)}]
    set run_y [expr {$along - $run_x}]
    set y [expr {$driver_y + ($load_y >= $driver_y ? $run_y : -$run_y)}]
    if {$kind eq "port" && $index == $count} {
      # A port's net has the port as its only load, so the whole net is buffered.
      set port_net [get_nets -quiet [$net getName]]
      if {[llength $port_net] != 1} {
        error "eco.tcl: no single net [$net getName]"
      }
      insert_buffer -net $port_net -buffer_cell $repeater_cell \
        -location [list $x $y] -buffer_name long_wire_repeater_$repeaters -net_name long_wire_net_$repeaters
    } else {
      insert_buffer -net [get_nets -of_objects $load_pin] -load_pins $load_pin \
        -buffer_cell $repeater_cell -location [list $x $y] \
        -buffer_name long_wire_repeater_$repeaters -net_name long_wire_net_$repeaters
    }

    # Take the next repeater's load from the new buffer's input
    # insert_buffer may append a number to the name given, so the buffer is
    # found as the driver of the load's new net.
    if {$kind eq "port" && $index == $count} {
      set load_net [get_nets -quiet [[$bterm getNet] getName]]
    } else {
      set load_net [get_nets -of_objects $load_pin]
    }
    set new_driver [get_pins -quiet -of_objects $load_net -filter "direction == output"]
    if {[llength $load_net] != 1 || [llength $new_driver] != 1} {
      error "eco.tcl: no single driver of $name after a repeater"
    }
    set load_pin [get_pins -of_objects [get_cells -of_objects $new_driver] -filter "direction == input"]
    if {[llength $load_pin] != 1} {
      error "eco.tcl: the repeater before [get_full_name $new_driver] has no single input"
    }
    incr repeaters
  }
  puts [format "ECO: %s, %.1f um from %s, %d repeaters" $name $length [$driver getName] $count]
}
puts "ECO: $repeaters repeaters on [llength $slow_loads] slow loads"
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
