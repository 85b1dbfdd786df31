# Routed slice clock review

set corner $::env(REVIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set output $::env(REVIEW_OUTPUT)
set results build/slice/results/asap7/ahc_slice/base
file mkdir $output

# Read the corner's cells and the macros' typical views
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "slice_clock.tcl: found [llength $files] files for $group ${vt}VT at $suffix"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read the routed slice, its parasitics and the functional constraints
puts "Reading $results/6_final.odb at $suffix"
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/ahc_slice.sdc
set block [ord::get_db_block]

# Walk up the tree from a clock net to the slice clock pin
# Returns the cells between the pin and the net, nearest the pin first.
# Each net's chain is kept, so every branch is walked once.
set ::chains [dict create]
proc chain_of {net} {
  set key [$net getName]
  if {[dict exists $::chains $key]} {
    return [dict get $::chains $key]
  }
  if {[llength [$net getBTerms]] > 0} {
    dict set ::chains $key {}
    return {}
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "slice_clock.tcl: clock net $key has no driver"
  }
  set master [[$driver getMaster] getName]
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set input_net [[$driver findITerm $input] getNet]
  if {$input_net eq "NULL"} {
    error "slice_clock.tcl: [$driver getName]/$input is unconnected"
  }
  set chain [concat [chain_of $input_net] [list [list [$driver getName] $master]]]
  dict set ::chains $key $chain
  return $chain
}

# Collect every register and macro clock pin with its chain
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set chain [chain_of [$iterm getNet]]
  set half ""
  foreach link $chain {
    if {[string match clkbuf_half_* [lindex $link 0]]} {
      set half [lindex $link 0]
    }
  }
  lappend sinks [list $pin $cell $chain $half]
}
puts "Sinks: [llength $sinks] register and macro clock pins"

# Count the cells on each sink's path
# Balance pads are the BUFx2 cells that the branch balancing put in front
# of a gate or stand-in.
set counts [dict create]
set pad_counts [dict create]
set deepest ""
foreach sink $sinks {
  lassign $sink pin cell chain half
  set pads 0
  foreach link $chain {
    if {[string match BUFx2_* [lindex $link 1]]} {
      incr pads
    }
  }
  dict incr counts [llength $chain]
  dict incr pad_counts $pads
  if {$deepest eq "" || [llength $chain] > [llength [lindex $deepest 2]]} {
    set deepest $sink
  }
}
foreach count [lsort -integer [dict keys $counts]] {
  puts [format "CELLS %2d on the path: %6d sinks" $count [dict get $counts $count]]
}
foreach pads [lsort -integer [dict keys $pad_counts]] {
  puts [format "PADS %2d on the path: %6d sinks" $pads [dict get $pad_counts $pads]]
}
puts "Deepest sink [get_full_name [lindex $deepest 0]]:"
foreach link [lindex $deepest 2] {
  puts "  [lindex $link 0] ([lindex $link 1])"
}

# Report the enable slack of every clock gate, with derates
# Clones share their gate's enables, so a gate and its clones form a group.
if {$suffix eq "SS"} {
  set groups [dict create]
  set worst_pin ""
  set worst_slack 1e9
  set gate_count 0
  foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      error "slice_clock.tcl: no setup slack at [get_full_name $pin]"
    }
    incr gate_count
    set name [string map {\\ ""} [get_full_name $inst]]
    regsub {_clone_[0-9]+$} $name "" group
    if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
      dict set groups $group $slack
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
  }
  if {$gate_count == 0} {
    error "slice_clock.tcl: no clock gate found"
  }

  # Summarize the groups by unit
  set units [dict create]
  set listing [open $output/enable_slack_groups.txt w]
  foreach group [lsort [dict keys $groups]] {
    set slack [dict get $groups $group]
    puts $listing [format "%9.1f  %s" $slack $group]
    set unit [lindex [split $group .] 0]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 1e9 0]
    }
    lassign [dict get $units $unit] members low negative
    dict set units $unit [list [incr members] [expr {min($low, $slack)}] [expr {$negative + ($slack < 0)}]]
  }
  close $listing
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] members low negative
    puts [format "ENABLE %-16s %4d groups, worst %7.1f ps, %d negative" $unit $members $low $negative]
  }
  puts [format "ENABLE all: %d gates in %d groups, worst %.1f ps at %s" $gate_count [dict size $groups] \
    $worst_slack [get_full_name $worst_pin]]
  puts [format "SETUP worst of the slice: %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  report_checks -path_delay max -to $worst_pin -format full_clock_expanded -fields {slew cap} \
    > $output/enable_worst_path.txt
}

# Place the root and the half buffers
proc centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
lassign [centre clkbuf_root] root_x root_y
foreach name {clkbuf_root clkbuf_half_0_0 clkbuf_half_1_0} {
  lassign [centre $name] x y
  puts [format "PLACE %-16s at (%.2f, %.2f) um, %.1f um from the root" $name $x $y \
    [expr {abs($x - $root_x) + abs($y - $root_y)}]]
}

# Read the arrivals without derates
unset_timing_derate
foreach name {clkbuf_root clkbuf_half_0_0 clkbuf_half_1_0} {
  foreach pin_name {A Y} {
    set pin [get_pins $name/$pin_name]
    puts [format "ARRIVAL %s %-20s rise %6.1f fall %6.1f ps, slew %5.1f ps" $suffix $name/$pin_name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] [get_property $pin slew_max]]
  }
}

# Arrival range below each half
set ranges [dict create]
foreach sink $sinks {
  lassign $sink pin cell chain half
  set arrival [get_property $pin arrival_max_rise]
  foreach key [list $half all] {
    if {![dict exists $ranges $key]} {
      dict set ranges $key [list 0 1e9 -1e9 "" "" 0.0]
    }
    lassign [dict get $ranges $key] members low high early late sum
    if {$arrival < $low} {
      set low $arrival
      set early [get_full_name $pin]
    }
    if {$arrival > $high} {
      set high $arrival
      set late [get_full_name $pin]
    }
    dict set ranges $key [list [incr members] $low $high $early $late [expr {$sum + $arrival}]]
  }
}
foreach key [lsort [dict keys $ranges]] {
  lassign [dict get $ranges $key] members low high early late sum
  puts [format "SINKS %s %-16s %6d sinks, %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $suffix $key $members \
    $low $high [expr {$sum / $members}] [expr {$high - $low}]]
  puts "  earliest $early, latest $late"
}
