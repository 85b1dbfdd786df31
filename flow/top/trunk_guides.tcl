# Clock trunk route guides

# Replace the global router's guides of the trunk nets by runs on M6 and M7
# The router takes clock nets on M5 to M7 for the whole block, and put the
# trunk's vertical runs on M5, whose wire has half again M7's resistance.
# Each trunk net gets a horizontal run on M6 along its driver's row, a
# vertical run on M7 in each load's column, and a stack from the pin's layer
# up to M7 at every pin, so that the detailed router keeps the runs there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set ::trunk_grid_x [concat [$grid getGridX] [$die xMax]]
set ::trunk_grid_y [concat [$grid getGridY] [$die yMax]]
set horizontal [$tech findLayer M6]
set vertical [$tech findLayer M7]
set ::trunk_top_level [$vertical getRoutingLevel]

# Find the global-route cell that holds a coordinate
proc cell_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Add one guide over a span of cells
proc add_guide {net layer via_layer column_low row_low column_high row_high {term 0}} {
  set grid_x $::trunk_grid_x
  set grid_y $::trunk_grid_y
  set last [expr {[llength $grid_x] - 2}]
  set column_low [expr {max(0, $column_low)}]
  set column_high [expr {min($last, $column_high)}]
  set last [expr {[llength $grid_y] - 2}]
  set row_low [expr {max(0, $row_low)}]
  set row_high [expr {min($last, $row_high)}]
  set rect [odb::Rect]
  $rect init [lindex $grid_x $column_low] [lindex $grid_y $row_low] \
    [lindex $grid_x [expr {$column_high + 1}]] [lindex $grid_y [expr {$row_high + 1}]]
  set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
  $guide setIsConnectedToTerm $term
}

# Stack the layers from a pin up to M7
# Layers below M6 get the cells around the pin too, to leave the router
# room beside the spine's M5 straps.
proc add_stack {net column row bottom} {
  set tech [ord::get_db_tech]
  set top_level $::trunk_top_level
  for {set level $bottom} {$level <= $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set via_layer [$tech findRoutingLayer [expr {min($level + 1, $top_level)}]]
    set reach [expr {$level < $top_level - 1 ? 1 : 0}]
    add_guide $net $layer $via_layer [expr {$column - $reach}] [expr {$row - $reach}] \
      [expr {$column + $reach}] [expr {$row + $reach}] [expr {$level == $bottom}]
  }
}

# Locate a pin: its cell and lowest routing level
proc iterm_place {iterm} {
  set levels {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend levels [$layer getRoutingLevel]
      }
    }
  }
  if {![llength $levels]} {
    error "trunk_guides.tcl: no routing shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [cell_index $::trunk_grid_x $x] [cell_index $::trunk_grid_y $y] [tcl::mathfunc::min {*}$levels]]
}

# Collect the nets that the trunk's buffers drive
# The tap buffers' nets belong to the tree builder's trees. The port net
# keeps the global router's guides, which climb the core margin on M7: with
# guides of this script, the detailed router took M5 there.
set trunk_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_trunk_* $name] && ![string match clock_trunk_tap* $name]} {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}

# Write each net's guides
# A net runs along its driver's row first, as the buffers stand along the
# trunk's runs.
foreach net $trunk_nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [iterm_place $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [iterm_place $iterm]
    }
  }
  if {![llength $driver] || ![llength $loads]} {
    error "trunk_guides.tcl: [$net getName] has no driver or no load"
  }
  $net clearGuides
  lassign $driver driver_column driver_row driver_level
  add_stack $net $driver_column $driver_row $driver_level
  set low $driver_column
  set high $driver_column
  foreach load $loads {
    lassign $load column row level
    add_stack $net $column $row $level
    add_guide $net $vertical $vertical $column [expr {min($row, $driver_row)}] $column [expr {max($row, $driver_row)}]
    set low [expr {min($low, $column)}]
    set high [expr {max($high, $column)}]
  }
  add_guide $net $horizontal $vertical $low $driver_row $high $driver_row
}
puts "Trunk guides: [llength $trunk_nets] nets on M6 and M7"
