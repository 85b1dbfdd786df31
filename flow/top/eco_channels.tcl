# Port nets down the channels between slices

# The channels hold no rows, so a port at a channel mouth is driven from the
# spine edge through about 130 um of wire. Routed on M3 (36 ohm/um), such a
# wire gave up to 491 ps of transition at SS into the port's 10 fF. The nets
# are routed again with M2 to M4 closed in the channels, so that their run
# down the channel takes M5 or M7. The keep-outs stay in the database and
# hold later routes to the same layers.
read_db $::env(TOP_CHANNELS_INPUT)
source flow/top/route_layers.tcl
source flow/top/spine.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the channels
set channels {}
foreach column {1 2 3} {
  set left [expr {round(($core_left + $column * $column_pitch - $channel_width) * $dbu)}]
  set right [expr {round(($core_left + $column * $column_pitch) * $dbu)}]
  lappend channels [list $left [expr {round(($core_bottom + 1.0) * $dbu)}] $right [expr {round(($spine_bottom - 1.0) * $dbu)}]]
  lappend channels [list $left [expr {round(($spine_top + 1.0) * $dbu)}] $right [expr {round(($core_top - 1.0) * $dbu)}]]
}

# Select the nets of the ports at the channel mouths
set selected {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach channel $channels {
    lassign $channel left bottom right top
    if {$x > $left && $x < $right && ([$box yMax] < $bottom || [$box yMin] > $top)} {
      dict set selected [$net getName] $net
    }
  }
}
puts "Channels: [dict size $selected] port nets at the channel mouths"
if {[dict size $selected] == 0} {
  error "eco_channels.tcl: no port net found at a channel mouth"
}

# Keep the guides of every other net
# A full global route writes new guides for every net. The routed nets keep
# their wires, and their old guides go back so that the detailed router
# treats them as before.
set kept {}
foreach net [$block getNets] {
  if {[dict exists $selected [$net getName]] || [$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set kept [$net getName] $guides
}

# Close M2 to M4 in the channels
set keepouts 0
foreach channel $channels {
  foreach layer {M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$channel
    incr keepouts
  }
}
puts "Channels: $keepouts keep-outs on M2 to M4"

# Take the wires off the selected nets and route globally
dict for {name net} $selected {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_report_file $::env(TOP_CHANNELS_REPORTS)/channels_congestion.rpt

# Put the other nets' guides back
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $kept $name]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry [dict get $kept $name] {
    lassign $entry layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    incr restored
  }
}
puts "Channels: $restored guides restored on [dict size $kept] nets"

# Report the layers of the new guides in the channels
set off_layer 0
dict for {name net} $selected {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set inside 0
    foreach channel $channels {
      lassign $channel left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        set inside 1
      }
    }
    if {$inside && $height > 20.0} {
      lappend layers [[$guide getLayer] getName]
      if {[[$guide getLayer] getName] ni {M5 M7}} {
        incr off_layer
      }
    }
  }
  puts "Channels: $name long guides on $layers"
}
if {$off_layer} {
  error "eco_channels.tcl: $off_layer long guides below M5 in the channels"
}
write_db $::env(TOP_CHANNELS_OUTPUT)
puts "Channels: $::env(TOP_CHANNELS_OUTPUT) written"
