# Routing layers

source [file dirname [info script]]/common.tcl
set target routing_layers

set level [setting $target TARGET_LEVEL]
set target "routing_layers $level"
lassign [setting $target TARGET_SIGNAL_LAYERS] lowest highest
set power_layers [setting $target TARGET_POWER_LAYERS]
set block [open_database $target [input_file $target TARGET_ODB]]
set tech [[$block getDataBase] getTech]
foreach layer [concat $lowest $highest $power_layers] {
  if {[$tech findLayer $layer] eq "NULL"} {
    cannot_measure $target "no layer $layer in the technology"
  }
}
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
set ok 1

# Measure signal wire on each layer
# A via counts by the routing layers that it joins, except that a via down
# to a cell pin on M1 is allowed.
set lengths [dict create]
set strays [dict create]
set wired 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        if {$top > $high_level || ($bottom < $low_level && $bottom != 1)} {
          dict incr strays "via [$via getName]"
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [to_um $block [expr {max([$shape getDX], [$shape getDY])}]]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      set routing_level [[$shape getTechLayer] getRoutingLevel]
      if {$routing_level < $low_level || $routing_level > $high_level} {
        dict incr strays "$layer wire"
      }
    }
  }
}
puts "Signal nets with routing: $wired"
foreach layer [lsort [dict keys $lengths]] {
  puts [format "  %-4s %12.1f um" $layer [dict get $lengths $layer]]
}
set stray_text [join [lmap {kind count} $strays {format "%d %s" $count $kind}] {, }]
set met [expr {[dict size $strays] == 0}]
set ok [expr {$ok && $met}]
puts "[expr {$met ? {met   } : {MISSED}}] signal routing on $lowest to $highest, outside it: [expr {$met ? {none} : $stray_text}]"

# Signal pins lie on the signal layers too
set pin_strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set routing_level [[$box getTechLayer] getRoutingLevel]
      if {$routing_level < $low_level || $routing_level > $high_level} {
        lappend pin_strays "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set met [expr {[llength $pin_strays] == 0}]
set ok [expr {$ok && $met}]
puts "[expr {$met ? {met   } : {MISSED}}] signal pins on $lowest to $highest: [llength $pin_strays] outside [lrange $pin_strays 0 4]"

# Find the layers of the power grid
# The grid generator leaves small DRCFILL patches on the layers inside a via
# stack, so those count as parts of the vias.
set used [dict create]
set patches [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getWireShapeType] eq "DRCFILL"} {
        dict incr patches [[$box getTechLayer] getName]
      } else {
        dict incr used [[$box getTechLayer] getName]
      }
    }
  }
}
if {[dict size $used] == 0} {
  cannot_measure $target "no power grid in [$block getName]"
}
set extra [lmap layer [dict keys $used] {expr {$layer in $power_layers ? [continue] : $layer}}]
set missing [lmap layer $power_layers {expr {[dict exists $used $layer] ? [continue] : $layer}}]
puts "Power grid shapes by layer: [join [lmap {layer count} $used {format "%s %d" $layer $count}] {, }]"
puts "Via stack patches by layer: [join [lmap {layer count} $patches {format "%s %d" $layer $count}] {, }]"
set met [expr {[llength $extra] == 0 && [llength $missing] == 0}]
set ok [expr {$ok && $met}]
puts "[expr {$met ? {met   } : {MISSED}}] power on $power_layers, extra layers: [expr {$extra eq {} ? {none} : $extra}], missing: [expr {$missing eq {} ? {none} : $missing}]"

# An unrouted database leaves the signal layers unjudged
if {$wired == 0} {
  cannot_measure $target "no signal net is routed in [$block getName]"
}
finish $target $ok "signal on $lowest to $highest, power on $power_layers"
