# Pin sides and order

source [file dirname [info script]]/common.tcl
set target pins
set ok 1

# Pin counts and layers from the specification's pin tables
set top_counts {west 584 east 1157 south 232 corner 1}
set top_layers {west {M4 M6} east {M4 M6} south {M3 M7}}
set slice_count 1193
set slice_layers {M3 M5}
set slice_power_layer M6

proc judge {ok text} {
  if {!$ok} {
    set ::ok 0
  }
  puts "[expr {$ok ? {met   } : {MISSED}}] $text"
}

# List the signal pins of a block as {port layer box}
proc signal_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] != 1} {
      cannot_measure $::target "[$bterm getName] has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $box]
  }
  return $pins
}

# Name the die edge that a pin box touches
proc die_edge {die box} {
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    return none
  }
  return [lindex $edges 0]
}

# Check that each bus is unbroken and in bit order along an edge
# Entries are {position port}. Returns the buses in edge order.
proc check_order {label entries} {
  set sequence {}
  set last_bus ""
  set last_bit ""
  set direction 0
  set seen [dict create]
  set broken {}
  set misordered {}
  foreach entry [lsort -real -index 0 $entries] {
    set port [lindex $entry 1]
    if {![regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
      set bus $port
      set bit 0
    }
    if {$bus ne $last_bus} {
      if {[dict exists $seen $bus]} {
        lappend broken $bus
      }
      dict set seen $bus 1
      lappend sequence $bus
      set direction 0
    } else {
      set step [expr {$bit - $last_bit}]
      if {$direction == 0} {
        set direction [expr {$step > 0 ? 1 : -1}]
      }
      if {$step * $direction <= 0} {
        lappend misordered $port
      }
    }
    set last_bus $bus
    set last_bit $bit
  }
  judge [expr {[llength $broken] == 0}] "$label: [llength $sequence] buses, [llength $broken] split by other pins [lrange [lsort -unique $broken] 0 4]"
  judge [expr {[llength $misordered] == 0}] "$label: [llength $misordered] pins out of bit order [lrange $misordered 0 4]"
  puts "  $label order: [join $sequence { }]"
}

# Slice: every signal pin on the north edge, which faces the spine in the
# south row
set slice [open_database $target [input_file $target TARGET_SLICE_ODB]]
set die [$slice getDieArea]
set pins [signal_pins $slice]
judge [expr {[llength $pins] == $slice_count}] "slice: [llength $pins] signal pins, $slice_count in the pin table"
set off_edge {}
set off_layer {}
set entries {}
foreach pin $pins {
  lassign $pin port layer box
  if {[die_edge $die $box] ne "north"} {
    lappend off_edge $port
  }
  if {$layer ni $slice_layers} {
    lappend off_layer "$port on $layer"
  }
  lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2.0}] $port]
  if {$port eq "core_clk"} {
    set offset [to_um $slice [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2.0}]]
    puts [format "  slice: core_clk %.2f um from the middle of the %.2f um pin edge" $offset [to_um $slice [$die dx]]]
  }
}
judge [expr {[llength $off_edge] == 0}] "slice: [llength $off_edge] signal pins off the north edge [lrange $off_edge 0 4]"
judge [expr {[llength $off_layer] == 0}] "slice: [llength $off_layer] signal pins off $slice_layers [lrange $off_layer 0 4]"
check_order "slice north edge, west to east" $entries

# Slice power pins
set power_shapes 0
set power_off [dict create]
foreach bterm [$slice getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $slice_power_layer} {
        incr power_shapes
      } else {
        dict incr power_off "[$bterm getName] on $layer"
      }
    }
  }
}
# The abstract also marks the rails and the M5 straps as pin shapes, which
# the top does not join, so only the M6 shapes are required
set elsewhere [join [lmap {where count} $power_off {format "%d %s" $count $where}] {, }]
judge [expr {$power_shapes > 0}] \
  "slice: $power_shapes power pin shapes on $slice_power_layer, others: [expr {$elsewhere eq {} ? {none} : $elsewhere}]"

# Top: find the rows of slices, the spine between them and the west column
set top [open_database $target [input_file $target TARGET_TOP_ODB]]
set die [$top getDieArea]
set slices {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "ahc_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  cannot_measure $target "the top holds [llength $slices] slices, not 8"
}
set bottoms [lsort -integer -unique [lmap inst $slices {[$inst getBBox] yMin}]]
if {[llength $bottoms] != 2} {
  cannot_measure $target "the slices stand in [llength $bottoms] rows, not 2"
}
set spine_bottom 0
set spine_top [$die yMax]
set west_column [$die xMax]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMin] == [lindex $bottoms 0]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    set west_column [expr {min($west_column, [$box xMin])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set south_row [lindex $bottoms 0]
puts [format "Top: spine from y = %.3f to %.3f um" [to_um $top $spine_bottom] [to_um $top $spine_top]]

# Find the channel mouths between the south row's slices
set south_boxes [lsort -integer -index 0 [lmap inst $slices {
  set box [$inst getBBox]
  expr {[$box yMin] == $south_row ? [list [$box xMin] [$box xMax]] : [continue]}
}]]
set channels {}
for {set index 1} {$index < [llength $south_boxes]} {incr index} {
  lappend channels [list [lindex $south_boxes [expr {$index - 1}] 1] [lindex $south_boxes $index 0]]
}
puts "Top: south channel mouths [join [lmap channel $channels {format {%.3f-%.3f} [to_um $top [lindex $channel 0]] [to_um $top [lindex $channel 1]]}] {, }] um"

proc in_channel {box} {
  foreach channel $::channels {
    if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
      return 1
    }
  }
  return 0
}

# Sort the top's pins into the groups of the pin table
set groups [dict create west {} east {} south {} corner {}]
set strays {}
foreach pin [signal_pins $top] {
  set port [lindex $pin 0]
  if {[string match fab_* $port]} {
    dict lappend groups west $pin
  } elseif {[string match mem_* $port]} {
    dict lappend groups east $pin
  } elseif {$port eq "core_clk"} {
    dict lappend groups corner $pin
  } elseif {[regexp {^(csr_.*|core_rst_n|reg_rst_n|reg_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $port]} {
    dict lappend groups south $pin
  } else {
    lappend strays $port
  }
}
judge [expr {[llength $strays] == 0}] "top: [llength $strays] ports without a place in the pin table [lrange $strays 0 4]"

# Judge each group's count, edge, layers and span
foreach group {west east south corner} {
  set pins [dict get $groups $group]
  set expected [dict get $top_counts $group]
  judge [expr {[llength $pins] == $expected}] "top $group: [llength $pins] pins, $expected in the pin table"
  set wrong {}
  set entries {}
  foreach pin $pins {
    lassign $pin port layer box
    set edge [die_edge $die $box]
    switch $group {
      west - east {
        set placed [expr {$edge eq $group && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
        lappend entries [list [expr {([$box yMin] + [$box yMax]) / 2.0}] $port]
      }
      south {
        set placed [expr {$edge eq "south" && [in_channel $box]}]
        lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2.0}] $port]
      }
      corner {
        set placed [expr {$edge in {south west} && [$box xMax] <= $west_column && [$box yMax] <= $south_row}]
      }
    }
    if {$group ne "corner" && $layer ni [dict get $top_layers $group]} {
      set placed 0
    }
    if {!$placed} {
      lappend wrong [format "%s (%s at %.3f %.3f)" $port $layer [to_um $top [$box xMin]] [to_um $top [$box yMin]]]
    }
  }
  switch $group {
    west - east { set rule "on the $group edge within the spine on [dict get $top_layers $group]" }
    south { set rule "on the south edge at a channel mouth on [dict get $top_layers $group]" }
    corner { set rule "at the south-west corner, outside the west column and the south row" }
  }
  judge [expr {[llength $pins] > 0 && [llength $wrong] == 0}] "top $group: [llength $wrong] pins not $rule [lrange $wrong 0 2]"
  if {$group ne "corner"} {
    check_order "top $group edge" $entries
  }
}

# Slice pins face the spine in both rows
set away {}
foreach inst $slices {
  set box [$inst getBBox]
  set south [expr {[$box yMin] == $south_row}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {($south && [$pin yMax] != [$box yMax]) || (!$south && [$pin yMin] != [$box yMin])} {
      lappend away "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $away] == 0}] "top: [llength $away] slice pins not on the edge that faces the spine [lrange $away 0 2]"

finish $target $ok "pin sides, layers, counts and order at both levels"
