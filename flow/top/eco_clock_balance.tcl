# Early top registers delayed toward the slices' window

# Flat skew at SS is judged against 100 ps over every register of the top
# and the slices. The slices' registers sit late in that span, because
# their own tree adds 190 to 245 ps behind the clock pin, so top registers
# that the trunk reaches early set the skew. On top-6, flat-2 read 118.8 ps
# with 1,690 registers of the west column node at 479.7 to 490 ps and the
# slices' registers at 528.2 to 592.0 ps.
#
# The stage walks the clock tree down from core_clk, takes each sink's
# arrival at SS in the top view, and adds the slice's own insertion range
# (from the slice's clock report) at the slices' clock pins. Registers
# that arrive more than 100 ps less TOP_BALANCE_MARGIN_PS (15 unless set)
# before the latest sink are delayed by buffers between their branch and
# its driver, a branch as high in the tree as holds no slice, one buffer at
# a time until they reach that floor without passing the latest sink. A
# tree with nothing early is left as it is.
#
# Before that, the stage mends the register clock nets that still broke the
# 60 ps clock slew limit at TT on the route after the clock split stage
# (18 pins, worst 120.8 ps at g_column[1].u_node.out_valid on top-6):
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

# Slices' register window at SS
# The slice's own tree adds its routed insertion range to the arrival at
# each slice's clock pin. The range comes from the slice's clock report.
set slice_report $::env(TOP_BALANCE_SLICE_CLOCK)
if {![file exists $slice_report]} {
  error "eco_clock_balance.tcl: no slice clock report $slice_report"
}
set report_file [open $slice_report]
set slice_inner {}
foreach line [split [read $report_file] "\n"] {
  if {[regexp {^slow: earliest \S+ ([0-9.]+) ps, latest \S+ ([0-9.]+) ps$} $line -> early late]} {
    set slice_inner [list $early $late]
  }
}
close $report_file
if {[llength $slice_inner] != 2} {
  error "eco_clock_balance.tcl: no slow-corner line in $slice_report"
}
lassign $slice_inner inner_early inner_late
puts [format "Clock balance: slice registers %.1f to %.1f ps after the slice clock pin (SS)" $inner_early $inner_late]

# Clock tree from core_clk, with each sink's arrival
# A sink is a register or SRAM clock pin, or a slice clock pin with the
# slice's range added. Buffers, inverters and clock gates are followed
# through their output. Any other cell ends the walk and marks its branch
# as one that must not move.
proc pin_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "eco_clock_balance.tcl: no arrival at $pin_name"
  }
  return $arrival
}
proc clock_branch {net depth} {
  global inner_early inner_late branch_of
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set load [dict create iterm $iterm pin $pin_name fixed 0 registers {} early_pin $pin_name late_pin $pin_name]
    if {[$master isBlock]} {
      set arrival [pin_arrival $pin_name]
      dict set load early [expr {$arrival + $inner_early}]
      dict set load late [expr {$arrival + $inner_late}]
      dict set load fixed 1
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|fakeram|fakeregfile)} [$master getName]]} {
      set arrival [pin_arrival $pin_name]
      dict set load early $arrival
      dict set load late $arrival
      dict set load registers [list $pin_name]
    } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]] && $depth < 40} {
      set out ""
      foreach out_iterm [$inst getITerms] {
        if {[$out_iterm isOutputSignal] && [$out_iterm getNet] ne "NULL"} {
          set out [$out_iterm getNet]
        }
      }
      if {$out eq ""} {
        continue
      }
      set below [clock_branch $out [expr {$depth + 1}]]
      if {[llength $below] == 0} {
        continue
      }
      set first [lindex [lsort -real -index 1 [lmap item $below {list [dict get $item early_pin] [dict get $item early]}]] 0]
      set last [lindex [lsort -real -index 1 [lmap item $below {list [dict get $item late_pin] [dict get $item late]}]] end]
      lassign $first early_pin early
      lassign $last late_pin late
      dict set load early_pin $early_pin
      dict set load late_pin $late_pin
      set fixed [tcl::mathfunc::max {*}[lmap item $below {dict get $item fixed}]]
      set registers [concat {*}[lmap item $below {dict get $item registers}]]
      dict set load early $early
      dict set load late $late
      dict set load fixed $fixed
      dict set load registers $registers
      set branch_of($pin_name) [list $out $below]
    } else {
      set arrival [pin_arrival $pin_name]
      dict set load early $arrival
      dict set load late $arrival
      dict set load fixed 1
      puts "Clock balance: [$master getName] at $pin_name ends the walk, left as it is"
    }
    lappend loads $load
  }
  return $loads
}
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "eco_clock_balance.tcl: no net on core_clk"
}
set tree [clock_branch [$clock_port getNet] 0]
if {[llength $tree] == 0} {
  error "eco_clock_balance.tcl: no sink found under core_clk"
}
proc print_branches {loads depth} {
  global branch_of
  foreach load $loads {
    set name [dict get $load pin]
    set count [llength [dict get $load registers]]
    if {$depth > 9 || (![dict get $load fixed] && $count < 200)} {
      continue
    }
    puts [format "Clock balance: %s%s %.1f to %.1f ps, %d top registers%s" [string repeat "  " $depth] $name \
      [dict get $load early] [dict get $load late] $count [expr {[dict get $load fixed] ? ", slices or fixed cells" : ""}]]
    if {[info exists branch_of($name)]} {
      print_branches [lindex $branch_of($name) 1] [expr {$depth + 1}]
    }
  }
}
print_branches $tree 0
set first [lindex [lsort -real -index 1 [lmap item $tree {list [dict get $item early_pin] [dict get $item early]}]] 0]
set last [lindex [lsort -real -index 1 [lmap item $tree {list [dict get $item late_pin] [dict get $item late]}]] end]
lassign $first earliest_pin earliest
lassign $last latest_pin latest
puts [format "Clock balance: earliest sink %s at %.1f ps, latest %s at %.1f ps" $earliest_pin $earliest $latest_pin $latest]
set margin_ps [expr {[info exists ::env(TOP_BALANCE_MARGIN_PS)] ? $::env(TOP_BALANCE_MARGIN_PS) : 15.0}]
set skew_limit_ps 100.0
set floor [expr {$latest - $skew_limit_ps + $margin_ps}]
puts [format "Clock balance: sinks from %.1f to %.1f ps at SS (top view with the slices' range), %.1f ps wide" \
  $earliest $latest [expr {$latest - $earliest}]]
puts [format "Clock balance: registers earlier than %.1f ps are delayed (skew limit %.0f ps less %.0f ps of margin)" \
  $floor $skew_limit_ps $margin_ps]

# Choose the branches to delay
# Going down from the root, a load whose branch holds no slice and starts
# before the floor is delayed as a whole when the shift it needs keeps its
# latest register at or before the latest sink. A branch too wide for that
# is searched further down, and one that can't be split takes what room it
# has, if at least 5 ps. Loads of one net whose wanted shifts lie within
# 10 ps of each other share a buffer chain. The trunk's own nets are
# dont_touch, so loads on them are taken one level down.
proc choose_branches {loads net} {
  global floor latest branch_of groups
  set chosen {}
  foreach load $loads {
    if {[dict get $load early] >= $floor} {
      continue
    }
    set need [expr {$floor - [dict get $load early]}]
    set room [expr {$latest - [dict get $load late]}]
    set below [info exists branch_of([dict get $load pin])]
    if {![dict get $load fixed] && ($room >= $need || (!$below && $room >= 5.0)) && ![$net isDoNotTouch]} {
      lappend chosen $load
    } elseif {$below} {
      lassign $branch_of([dict get $load pin]) out loads_below
      choose_branches $loads_below $out
    }
  }
  # Share a chain among loads whose wanted shifts lie within 10 ps
  set wanted {}
  foreach load $chosen {
    lappend wanted [list [expr {min($floor - [dict get $load early], $latest - [dict get $load late])}] $load]
  }
  set bucket {}
  foreach item [lsort -real -index 0 $wanted] {
    if {[llength $bucket] > 0 && [lindex $item 0] - [lindex $bucket 0 0] > 10.0} {
      lappend groups [list $net [lmap entry $bucket {lindex $entry 1}]]
      set bucket {}
    }
    lappend bucket $item
  }
  if {[llength $bucket] > 0} {
    lappend groups [list $net [lmap entry $bucket {lindex $entry 1}]]
  }
}
set groups {}
choose_branches $tree [$clock_port getNet]
if {[llength $groups] == 0} {
  puts "Clock balance: no register before the floor, no buffer added"
}

# Delay each group by buffers in series at the centre of its loads
set buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_SL] 0]
set max_stages 4
set group_index 0
foreach group $groups {
  lassign $group net chosen
  set pins [lmap load $chosen {dict get $load pin}]
  set registers [concat {*}[lmap load $chosen {dict get $load registers}]]
  set early [tcl::mathfunc::min {*}[lmap load $chosen {dict get $load early}]]
  set late [tcl::mathfunc::max {*}[lmap load $chosen {dict get $load late}]]
  set want [expr {min($floor - $early, $latest - $late)}]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $chosen {
    lassign [[dict get $load iterm] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $chosen] / $dbu}]
  set centre_y [expr {$sum_y / [llength $chosen] / $dbu}]
  puts [format "Clock balance: group %d on %s, %d loads, %d registers from %.1f to %.1f ps, %.1f ps wanted, centre (%.1f, %.1f)" \
    $group_index [$net getName] [llength $chosen] [llength $registers] $early $late $want $centre_x $centre_y]
  report_checks -path_delay max -from [get_cells -of_objects [get_pins $registers]] -format end -group_path_count 3 -digits 1

  set net_name [$net getName]
  set before [tcl::mathfunc::min {*}[lmap pin $registers {pin_arrival $pin}]]
  set now $before
  set stage 0
  while {$now - $before < $want - 7.0 && $stage < $max_stages} {
    set name clock_balance_group${group_index}_$stage
    insert_buffer -buffer_cell $buffer -net $net_name -load_pins [get_pins $pins] \
      -location [list $centre_x $centre_y] -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names given, so the new net is
    # taken from a load pin
    set out_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    if {[$out_net getName] eq $net_name} {
      error "eco_clock_balance.tcl: the loads of group $group_index are not driven by a new buffer after $name"
    }
    $out_net setSigType CLOCK
    set net_name [$out_net getName]
    incr stage
    set now [tcl::mathfunc::min {*}[lmap pin $registers {pin_arrival $pin}]]
    puts [format "Clock balance: %s added, earliest register of group %d at %.1f ps (+%.1f)" $name $group_index $now [expr {$now - $before}]]
  }
  if {$now - $before > $want + 5.0} {
    puts [format "Clock balance: group %d moved %.1f ps, over the %.1f ps wanted" $group_index [expr {$now - $before}] $want]
  }
  report_checks -path_delay max -from [get_cells -of_objects [get_pins $registers]] -format end -group_path_count 3 -digits 1
  incr group_index
}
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
