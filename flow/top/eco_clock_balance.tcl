# Clock of the west column node delayed toward the slices' window

# Flat clock on top-6's extracted trunk (flat-2) read insertion 598.5 ps
# and skew 118.8 ps at SS, against 595 and 100. The slices' registers span
# 528.2 to 592.0 ps. Of the top's 18,315 registers on core_clk, 1,690 arrive
# before 492 ps, all of them in the west column node g_column[0].u_node
# (479.7 to 490 ps), and none between 490 and 510 ps. Their clock gates hang
# straight on the west trunk tap's net, one level above the other columns'.
# This stage puts buffers between that tap and those clock gates, one at a
# time, until the earliest of those registers arrives at least
# TOP_BALANCE_SHIFT_PS (40 unless set) later at SS, so that the node lands
# inside the slices' window and the whole span shrinks to the other top
# registers' and the slices'.
#
# Before that, the stage mends the register clock nets that still broke the
# 60 ps clock slew limit at TT on the route after the clock split stage
# (18 pins, worst 120.8 ps at g_column[1].u_node.out_valid):
#   - a net whose loads still span more than 150 um (the split at the median
#     left one of 8 loads over 221 um, with its far load 136 um from the
#     driver) is split again at the widest gap between its loads, the far
#     side going to a copy of the driver placed among them;
#   - a net whose registers lie together but over 30 um from their driver
#     (14 registers at 72.8 ps, 60 um from their BUFx8 over 92 um of M4 and
#     M5 with 81 vias) gets its driver moved to their centre.
#
# The session times the slow corner alone in func, with the routed top's
# parasitics read before the SDC; the new nets carry no parasitics here, so
# the measured shift counts cell delays and pin loads only. The changed
# nets are routed globally on M4 to M7 and marked, so that the slew
# session's global route keeps their guides; the hold and slew sessions
# that follow take the new latency into account.
source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
set shift_ps [expr {[info exists ::env(TOP_BALANCE_SHIFT_PS)] ? $::env(TOP_BALANCE_SHIFT_PS) : 40.0}]
set max_stages 4

# Load the slow corner, the routed top and its parasitics, then the SDC
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
foreach file [eco_corner_libraries slow $macro_libs] {
  read_liberty $file
}
read_db $::env(TOP_BALANCE_INPUT)
read_spef $::env(TOP_BALANCE_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_units -time ps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]

# Register clock nets: split at the widest gap, or the driver moved
# Nets of the trunk and nets with a macro load are left as they are.
proc clock_leaf {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return {}
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    return {}
  }
  return [list $driver $sinks]
}
proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set split_limit [expr {150.0 * $dbu}]
set move_limit [expr {30.0 * $dbu}]
set copies 0
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]} {
    continue
  }
  set leaf [clock_leaf $net]
  if {$leaf eq {}} {
    continue
  }
  lassign $leaf driver sinks
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set span [span_of $sinks]
  if {$span > $split_limit} {
    # Split at the widest gap along the longer side
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set gap_at 1
    set widest -1
    for {set i 1} {$i < [llength $sinks]} {incr i} {
      set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set gap_at $i
      }
    }
    set low [lrange $sinks 0 [expr {$gap_at - 1}]]
    set high [lrange $sinks $gap_at end]
    set cut [expr {([lindex $sinks $gap_at $axis] + [lindex $sinks [expr {$gap_at - 1}] $axis]) / 2.0}]
    set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
    set far [expr {$driver_position < $cut ? $high : $low}]
    set parent ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set parent [$iterm getNet]
        set input_name [[$iterm getMTerm] getName]
      }
    }
    if {$parent eq ""} {
      puts "Clock balance: [$net getName] spans [expr {$span / double($dbu)}] um, its driver has no clock input, left as it is"
      continue
    }
    set copy [odb::dbInst_create $block [$driver_inst getMaster] "clock_balance_split_$copies"]
    set copy_net [odb::dbNet_create $block "clock_balance_split_${copies}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm $input_name] connect $parent
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    puts [format "Clock balance: %s over %.1f um split at a gap of %.1f um, clock_balance_split_%d takes %d of %d loads" \
      [$net getName] [expr {$span / double($dbu)}] [expr {$widest / double($dbu)}] $copies [llength $far] [llength $sinks]]
    incr copies
    continue
  }

  # Move a far driver of registers to their centre
  set registers 1
  foreach sink $sinks {
    set master [[[lindex $sink 0] getInst] getMaster]
    if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      set registers 0
    }
  }
  if {!$registers} {
    continue
  }
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  if {$distance > $move_limit} {
    set origin [$driver_inst getOrigin]
    $driver_inst setLocation [expr {[lindex $origin 0] + $centre_x - $driver_x}] [expr {[lindex $origin 1] + $centre_y - $driver_y}]
    puts [format "Clock balance: driver %s of %s moved %.1f um to its %d registers" [$driver_inst getName] [$net getName] \
      [expr {$distance / double($dbu)}] [llength $sinks]]
    incr moved_drivers
  }
}
puts "Clock balance: $copies register clock nets split again, $moved_drivers drivers moved"

# The west node's clock gates on the west tap's net
set tap [$block findNet clock_trunk_tap0_1_net]
if {$tap eq "NULL"} {
  error "eco_clock_balance.tcl: no net clock_trunk_tap0_1_net"
}
set gate_pins {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$tap getITerms] {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] \
    && [string match {g_column\[0\].u_node.*} $name]} {
    lappend gate_pins "$name/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
if {[llength $gate_pins] == 0} {
  error "eco_clock_balance.tcl: no clock gate of g_column\[0\].u_node on clock_trunk_tap0_1_net"
}
set centre_x [expr {$sum_x / [llength $gate_pins] / $dbu}]
set centre_y [expr {$sum_y / [llength $gate_pins] / $dbu}]
puts [format "Clock balance: %d clock gates of the west node on the tap, centre (%.1f, %.1f)" \
  [llength $gate_pins] $centre_x $centre_y]

# The west node's registers and their earliest arrival
proc west_registers {} {
  set pins {}
  foreach pin [get_pins [all_registers -clock_pins]] {
    set name [get_full_name $pin]
    if {[string match {g_column\[0\].u_node.*} $name] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc earliest_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "eco_clock_balance.tcl: no arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}
set registers [west_registers]
set before [earliest_arrival $registers]
puts [format "Clock balance: %d west node registers, earliest at %.1f ps (top view, SS)" [llength $registers] $before]
puts "Clock balance: setup from the west node's registers before"
report_checks -path_delay max -from [get_cells -of_objects $registers] -format end -group_path_count 5 -digits 1
report_worst_slack -max -digits 1

# Insert buffers one at a time until the shift is reached
set buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_SL] 0]
set net_name clock_trunk_tap0_1_net
set stage 0
set now $before
while {$now - $before < $shift_ps} {
  if {$stage == $max_stages} {
    error [format "eco_clock_balance.tcl: %d buffers gave %.1f ps of %.1f" $stage [expr {$now - $before}] $shift_ps]
  }
  set name clock_balance_west_$stage
  insert_buffer -buffer_cell $buffer -net $net_name -load_pins [get_pins $gate_pins] \
    -location [list $centre_x $centre_y] -buffer_name $name -net_name ${name}_net
  # insert_buffer may append a number to the names given, so the new net and
  # buffer are taken from a clock gate's clock pin
  set gate_pin [get_pins [lindex $gate_pins 0]]
  set out_net [sta::sta_to_db_net [get_nets -of_objects $gate_pin]]
  set drivers [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == output"]
  set driver_name [get_full_name [get_cells -of_objects $drivers]]
  if {[llength $drivers] != 1 || $driver_name eq [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets clock_trunk_tap0_1_net] -filter "direction == output"]]]} {
    error "eco_clock_balance.tcl: the clock gates are not driven by a new buffer after $name"
  }
  puts "Clock balance: $driver_name drives [get_full_name [get_nets -of_objects $gate_pin]]"
  $out_net setSigType CLOCK
  set net_name [$out_net getName]
  incr stage
  set now [earliest_arrival $registers]
  puts [format "Clock balance: %s added, earliest west node register at %.1f ps (+%.1f)" $name $now [expr {$now - $before}]]
}
puts "Clock balance: setup from the west node's registers after"
report_checks -path_delay max -from [get_cells -of_objects $registers] -format end -group_path_count 5 -digits 1
report_worst_slack -max -digits 1

# Place the buffers and route their nets globally on the clock layers
eco_remove_fill
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source flow/top/route_layers.tcl
set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
eco_unroute_changed $snapshot
set kept [eco_keep_guides]
global_route -allow_congestion
eco_restore_guides $kept
eco_mark_guides $::eco_unrouted_names
write_db $::env(TOP_BALANCE_OUTPUT)
puts "Clock balance: $::env(TOP_BALANCE_OUTPUT) written"
