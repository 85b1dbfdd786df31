# Top slew ECO at the slow corner, after the hold round

# Sign-off's slew limit is 320 ps at every pin, and the slow corner binds.
# Its last run read six pins over it, all on wires of 130 to 230 um:
#   - ports at the channel mouths, whose buffer sat up to 50 um inside the
#     spine, so that the port wire ran 180 um (scan_out[59]: 370.6 ps);
#   - a long-wire repeater 210 um from its driver, placed by distance
#     (long_wire_repeater_1560403/A: 378.8 ps);
#   - a spine net running 160 um on M2 and M3 to a far load (355.7 ps).
# Up to 300 ps, the same session read 34 pins, among them the scan-enable
# nets of a few FIFOs (314 ps). This session repairs at 300 ps, so that
# the extraction's spread leaves room under 320:
#   1. a port net at a channel mouth gets its buffer moved to the spine's
#      edge at the mouth, and an output's buffer becomes a BUFx12f;
#   2. any other net gets its driver sized up where it is a small buffer or
#      inverter;
#   3. a net still over the limit gets a BUFx12f of the driver's threshold
#      voltage: halfway to its far loads where they lie over 80 um from the
#      driver, else at the centre of the farther half of its loads; the
#      buffer then drives those loads.
# Before that, every output port at a channel mouth gets a BUFx12f driver,
# as in the earlier round.
# The parasitics are sign-off's extraction of the route before the hold
# round, so the edited nets are timed from their old wires here; the final
# report and sign-off time them after the route.
source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder
set repair_limit 300.0

# Load the slow corner, the top after the hold round and the parasitics, then the SDC
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
foreach file [eco_corner_libraries slow $macro_libs] {
  read_liberty $file
}
read_db $::env(TOP_ELECTRICAL_INPUT)
read_spef $::env(TOP_HOLD_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_dont_use
eco_report electrical_before
set snapshot [eco_snapshot]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/top/spine.tcl
set rows_bottom [expr {$spine_bottom + $::env(MACRO_ROWS_HALO_Y)}]
set rows_top [expr {$spine_top - $::env(MACRO_ROWS_HALO_Y)}]
set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
set strong_inverter [lindex [get_lib_cells */INVx8_ASAP7_75t_R] 0]

# Size up the drivers of the output ports at the channel mouths
# On the channel route these ports read up to 436 ps, because each is driven
# through 130 um of M5 by a BUFx2 or BUFx4 at the spine's edge, and
# repair_design left them. A BUFx12f takes the driver's share of the
# transition to a few tens of ps.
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

# The nets with a pin over the repair limit
set_max_transition $repair_limit [current_design]
set report $::eco_folder/electrical_repair_list.rpt
report_check_types -max_slew -violators -digits 1 > $report
set file [open $report]
set slow_nets {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    error "eco_electrical.tcl: no net for the slow pin $name"
  }
  set net_name [get_full_name $net]
  if {![dict exists $slow_nets $net_name] || [dict get $slow_nets $net_name] < $slew} {
    dict set slow_nets $net_name $slew
  }
}
close $file
puts "ECO: [dict size $slow_nets] nets with a pin over $repair_limit ps"
eco_remove_fill

# Distance in um between two points given in database units
proc distance {x1 y1 x2 y2} {
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set moved 0
set sized 0
set inserted 0
dict for {net_name slew} $slow_nets {
  # Look the net up through the timer, whose names leave the brackets of bus
  # indices unescaped (slice_reg_rdata[73] is slice_reg_rdata\[73\] here)
  set sta_net [get_nets -quiet $net_name]
  if {[llength $sta_net] != 1} {
    error "eco_electrical.tcl: [llength $sta_net] timer nets named $net_name"
  }
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || $net eq ""} {
    error "eco_electrical.tcl: no database net $net_name"
  }
  set bterms [$net getBTerms]
  set iterms [$net getITerms]

  # 1. A port net at a channel mouth: move its buffer to the mouth
  if {[llength $bterms] == 1 && [llength $iterms] == 1} {
    set bterm [lindex $bterms 0]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set offset [expr {fmod($x - $core_left + $channel_width, $column_pitch)}]
    if {$x >= $core_left + $slice_width && $offset <= $channel_width && ($y <= $spine_bottom || $y >= $spine_top)} {
      set inst [[lindex $iterms 0] getInst]
      set target_y [expr {$y <= $spine_bottom ? $rows_bottom + 0.3 : $rows_top - 1.5}]
      lassign [[lindex $iterms 0] getAvgXY] found cell_x cell_y
      puts [format "ECO: %s at %.1f ps, %s moved from (%.1f, %.1f) to (%.1f, %.1f)" $net_name $slew \
        [$inst getName] [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] $x $target_y]
      place_inst -name [$inst getName] -location [list $x $target_y] -status PLACED
      incr moved
      if {[[lindex $iterms 0] isOutputSignal] && [regexp {^BUFx([1-9]|10)f?_} [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $strong
        incr sized
      }
      continue
    }
  }

  # Find the driver
  set driver ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "ECO: $net_name at $slew ps has no cell driver, left as it is"
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]

  # 2. A small buffer or inverter is sized up
  # The net keeps its wires, so its slew is timed again here, and a net still
  # over the limit goes on to step 3.
  # The larger cell keeps the driver's threshold voltage: an LVT BUFx10
  # swapped for an RVT BUFx12f was slower on a scan-enable net.
  if {[regexp {^BUFx([1-9]|10)f?_ASAP7_75t_([LRS]+)$} $master -> size vt]} {
    set larger [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0]
    replace_cell [$driver_inst getName] $larger
    incr sized
    puts "ECO: $net_name at $slew ps, driver [$driver_inst getName] $master sized up to BUFx12f_ASAP7_75t_$vt"
    set master [get_property $larger name]
  } elseif {[regexp {^INVx[1-4]_ASAP7_75t_([LRS]+)$} $master -> vt]} {
    set larger [lindex [get_lib_cells */INVx8_ASAP7_75t_$vt] 0]
    replace_cell [$driver_inst getName] $larger
    incr sized
    puts "ECO: $net_name at $slew ps, driver [$driver_inst getName] $master sized up to INVx8_ASAP7_75t_$vt"
    set master [get_property $larger name]
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "input"} {
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew ne "" && $pin_slew > $worst} {
        set worst $pin_slew
      }
    }
  }
  if {$worst <= $repair_limit} {
    puts [format "ECO: %s now at %.1f ps" $net_name $worst]
    continue
  }
  set slew [format %.1f $worst]

  # 3. Far loads get a buffer halfway
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  set farthest 0
  foreach iterm $iterms {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set far [distance $x $y $driver_x $driver_y]
    lappend sinks [list $iterm $x $y $far]
    set farthest [expr {max($farthest, $far)}]
  }
  if {[llength $bterms] > 0 || [llength $sinks] < 2 && $farthest < 80.0} {
    puts [format "ECO: %s at %.1f ps, driver %s %s, loads within %.1f um, left as it is" $net_name $slew \
      [$driver_inst getName] $master $farthest]
    continue
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  if {$farthest >= 80.0} {
    # Long net: a buffer halfway to the far loads
    foreach sink $sinks {
      lassign $sink iterm x y far
      if {$far >= $farthest / 2.0} {
        lappend loads "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set buffer_x [expr {($driver_x + $centre_x) / 2.0 / $dbu}]
    set buffer_y [expr {($driver_y + $centre_y) / 2.0 / $dbu}]
  } else {
    # Short net with many loads: a buffer at the centre of the farther half
    set sinks [lsort -real -index 3 $sinks]
    foreach sink [lrange $sinks [expr {[llength $sinks] / 2}] end] {
      lassign $sink iterm x y far
      lappend loads "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer_x [expr {$sum_x / [llength $loads] / $dbu}]
    set buffer_y [expr {$sum_y / [llength $loads] / $dbu}]
  }
  set buffer_y [expr {min(max($buffer_y, $rows_bottom + 0.3), $rows_top - 1.5)}]
  set vt [expr {[regexp {_ASAP7_75t_([LRS]+)$} $master -> found_vt] ? $found_vt : "R"}]
  set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0]
  set name eco_slew_buffer_$inserted
  # Database names escape the brackets of bus indices; the timer's do not.
  # insert_buffer may append a number to the names given, so the result is
  # checked on a load's pin.
  set load_pins [get_pins $loads]
  if {[llength $load_pins] != [llength $loads]} {
    error "eco_electrical.tcl: [llength $load_pins] of [llength $loads] load pins of $net_name found"
  }
  insert_buffer -buffer_cell $strong -net $net_name -load_pins $load_pins -location [list $buffer_x $buffer_y] \
    -buffer_name $name -net_name ${name}_net
  set new_driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] \
    -filter "direction == output"]]]
  if {![string match ${name}* $new_driver]} {
    error "eco_electrical.tcl: $net_name's far loads are still driven by $new_driver, not by a new $name"
  }
  incr inserted
  puts [format "ECO: %s at %.1f ps, driver %s %s, %d of %d loads up to %.1f um away, %s at (%.1f, %.1f)" \
    $net_name $slew [$driver_inst getName] $master [llength $loads] [llength $sinks] $farthest $name $buffer_x $buffer_y]
}
puts "ECO: $moved port buffers moved to the channel mouths, $sized drivers sized up, $inserted buffers inserted"
if {$moved + $sized + $inserted == 0} {
  puts "ECO: no net over $repair_limit ps needed a change"
}

# Place the changed cells and fill the gaps
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
eco_report electrical_repaired
report_worst_slack -max -digits 1

# Route the changed nets globally, with the routed nets' guides kept
# The nets that the hold round changed have no wires and are routed too.
source flow/top/route_layers.tcl
eco_unroute_changed $snapshot
set kept [eco_keep_guides]
global_route -allow_congestion
eco_restore_guides $kept
write_db $::env(TOP_ELECTRICAL_OUTPUT)
puts "ECO: $::env(TOP_ELECTRICAL_OUTPUT) written"
