# Memory-side bus to the north edge

source flow/common/eco.tcl
set reports $::env(TOP_ECO_REPORTS)
file mkdir $reports
set routed $::env(TOP_ECO_ROUTED)

# Read the frozen top
read_db $::env(TOP_ECO_INPUT)
source flow/top/spine.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]

source flow/top/route_layers.tcl

# Take out the fill
eco_remove_fill

# Find the M7 tracks clear of the slices' power straps
# Over the north slices a net from a north pin can leave its M7 track only
# in the core margin, so a pin in front of a strap would block its own wire.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set clearance [expr {[$m7 getSpacing] + [$m7 getWidth] + $m7_step}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$shape yMax] > round($north_row * $dbu)} {
        lappend straps [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
      }
    }
  }
}
set north_start [expr {round(0.6 * $die_width * $dbu)}]
set north_end [expr {round(($die_width - 1.0) * $dbu)}]
set free_tracks {}
for {set index 0} {$index < $m7_count} {incr index} {
  set x [expr {$m7_origin + $index * $m7_step}]
  if {$x < $north_start || $x > $north_end} {
    continue
  }
  set clear 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $x
  }
}
puts [format "Pins: %d M7 strap shapes over the north slices, %d free M7 tracks on the eastern 40%%" \
  [llength $straps] [llength $free_tracks]]

# Collect the memory-side ports in their east-edge order
set ports {}
foreach bterm [$block getBTerms] {
  if {![string match mem_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMax] != [[$block getDieArea] xMax]} {
    error "pins.tcl: [$bterm getName] is not on the east edge"
  }
  lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
}
set ports [lsort -integer -index 0 $ports]
set east_order [lmap entry $ports {[lindex $entry 1] getName}]
if {[llength $ports] == 0} {
  error "pins.tcl: no memory-side port found"
}
if {[llength $free_tracks] < [llength $ports]} {
  error "pins.tcl: [llength $ports] pins need as many free M7 tracks, found [llength $free_tracks]"
}

# Move the pins onto the free tracks, south end first to west end first
set step [expr {double([llength $free_tracks]) / [llength $ports]}]
set position [expr {$step / 2.0}]
foreach entry $ports {
  set bterm [lindex $entry 1]
  set x [lindex $free_tracks [expr {int($position)}]]
  place_pin -pin_name [$bterm getName] -layer M7 -location [list [expr {$x / double($dbu)}] $die_height] \
    -pin_size {0.064 0.4} -force_to_die_boundary
  set position [expr {$position + $step}]
}
puts [format "Pins: %d memory-side pins on the north edge from %.3f to %.3f um on M7" [llength $ports] \
  [expr {[lindex $free_tracks 0] / double($dbu)}] [expr {[lindex $free_tracks end] / double($dbu)}]]

# Check the order on the north edge
set placed {}
foreach bterm [$block getBTerms] {
  if {[string match mem_* [$bterm getName]]} {
    set box [$bterm getBBox]
    if {[$box yMax] != [[$block getDieArea] yMax]} {
      error "pins.tcl: [$bterm getName] did not land on the north edge"
    }
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
  }
}
set north_order [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
if {$north_order ne $east_order} {
  error "pins.tcl: the north edge does not keep the east edge's pin order"
}
puts "Pins: order along the north edge equals the east edge's order"

# Open the M7 keep-out over the north slices
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] >= round($north_row * $dbu)} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
puts "Keep-outs opened on M7 over the north slices: $opened"

# Find each port's buffers
# An input's chain runs from the pin through buffers that are the only load
# of their net (a hold buffer, then the port buffer), an output's runs back
# from the pin through buffers, or a tie cell, that drive nothing else. The
# registers stay where they are.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc net_pins {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    if {[$bterm getIoType] eq "INPUT"} {
      set pins [net_pins $net in]
      set others [llength [net_pins $net out]]
    } else {
      set pins [net_pins $net out]
      set others [llength [net_pins $net in]]
    }
    if {[llength $pins] != 1 || $others + [llength [$net getBTerms]] != 1} {
      break
    }
    set inst [[lindex $pins 0] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      break
    }
    if {[string match TIE* $master] && [$bterm getIoType] eq "OUTPUT" && $chain eq {}} {
      lappend chain $inst
      break
    }
    if {![is_repeater $inst]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  }
  return $chain
}

# Move each chain under its pin, at the spine's north edge
# The first cell from the pin lands nearest the north slices, and detailed
# placement then legalizes the moved cells around the locked ones.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set top_row [expr {round($spine_top * $dbu) - 2 * $row_height}]
set moved {}
set targets [dict create]
set lengths {}
set without {}
foreach entry $ports {
  set bterm [lindex $entry 1]
  set chain [port_chain $bterm]
  dict incr lengths [llength $chain]
  if {$chain eq {}} {
    lappend without [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set level 0
  foreach inst $chain {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      error "pins.tcl: [$inst getName] is [$inst getPlacementStatus] and cannot be moved"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {$top_row - $level * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] [list $x $y]
    lappend moved [$inst getName]
    incr level
  }
}
puts "Port cells: [llength $moved] moved under the north pins; ports by chain length: $lengths"
if {[llength $without]} {
  puts "Port cells: [llength $without] ports without a buffer or tie cell: [lrange $without 0 9]"
}
set file [open $reports/moved_cells.txt w]
puts $file [join [lsort $moved] "\n"]
close $file

# Legalize the moved cells only
eco_legalize $snapshot
set displaced 0
dict for {name target} $targets {
  lassign [[$block findInst $name] getLocation] x y
  set displaced [expr {max($displaced, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
}
puts [format "Port cells: legalized at most %.2f um from their places under the pins" [expr {$displaced / double($dbu)}]]

# Fill the gaps again
if {$routed} {
  filler_placement $::env(FILL_CELLS)
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Route the changed nets globally
# A moved port's net is unrouted even when no cell on it moved, because its
# pin did.
foreach entry $ports {
  set net [[lindex $entry 1] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The whole top is routed globally with the old guides kept for the routed
# nets. An incremental route of the moved bus took over 40 minutes and saw
# none of the other nets' demand.
eco_unroute_changed $snapshot
if {$routed} {
  set kept [eco_keep_guides]
}
global_route -congestion_iterations 10 -congestion_report_file $reports/pins_congestion.rpt -allow_congestion -verbose
if {$routed} {
  eco_restore_guides $kept
}
write_db $::env(TOP_ECO_OUTPUT)
puts "Pins: $::env(TOP_ECO_OUTPUT) written"
