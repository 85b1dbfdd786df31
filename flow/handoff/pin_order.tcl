# Pin order of a block

set database $::env(PINS_DATABASE)
set output_path $::env(PINS_OUTPUT)
set target $::env(PINS_TARGET)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the edge, layers and position of every signal pin
# A pin belongs to the die edge nearest its shapes. The position is the
# centre of the shapes along that edge, counted from the edge's west end
# (north and south edges) or south end (east and west edges).
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set layers {}
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      incr boxes
    }
  }
  if {$boxes == 0} {
    error "pin_order.tcl: pin $name has no shape in $database"
  }
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}]]
  set edge ""
  foreach {side distance} $distances {
    if {$edge eq "" || $distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  if {$nearest != 0} {
    error "pin_order.tcl: pin $name lies [expr {$nearest / double($dbu)}] um inside the $edge edge of $database"
  }
  if {$edge in {north south}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lappend pins [list $name $edge [join $layers ,] $position]
}
if {[llength $pins] == 0} {
  error "pin_order.tcl: no signal pins in $database"
}

# Write the pins edge by edge, each edge from its start
set design [$block getName]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set output [open $output_path w]
puts $output "# Written by flow/handoff/pin_order.tcl, make $target"
puts $output "# Database $database"
puts $output [format "# Design %s, die %.4f x %.4f um" $design $width $height]
puts $output "# Each edge runs from its west end (north, south) or south end (east, west). Positions are pin centres in um."
puts $output "# name edge layer position"
set counts {}
foreach edge {north east south west} {
  set on_edge [lsearch -all -inline -exact -index 1 $pins $edge]
  foreach pin [lsort -real -index 3 [lsort -dictionary -index 0 $on_edge]] {
    lassign $pin name side layers position
    puts $output [format "%s %s %s %.4f" $name $side $layers $position]
  }
  lappend counts "[llength $on_edge] $edge"
}
close $output
puts "Pin order: [llength $pins] pins of $design ([join $counts {, }]) written to $output_path"
