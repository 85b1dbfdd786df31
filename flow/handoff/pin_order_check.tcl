# Memory-side pin order of the two top revisions

if {[llength $argv] != 2} {
  puts "usage: tclsh flow/handoff/pin_order_check.tcl BASE.pins ECO.pins"
  exit 2
}
lassign $argv base_path eco_path
set bus_pattern mem_*

# Read a pin order file
# Returns the die width and the bus pins as {name edge layer position}. Any
# line that is neither a comment nor a pin stops the check.
proc read_pins {path pattern} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set width ""
  set pins {}
  set names {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^# Design \S+, die ([0-9.]+) x ([0-9.]+) um} $line -> width height]} {
      continue
    }
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]] ||
        [lindex $line 1] ni {north east south west}} {
      error "$path:$number: not a pin line: $line"
    }
    lassign $line name edge layer position
    if {[dict exists $names $name]} {
      error "$path:$number: pin $name listed twice"
    }
    dict set names $name 1
    if {[string match $pattern $name]} {
      lappend pins [list $name $edge $layer $position]
    }
  }
  if {$width eq ""} {
    error "$path: no design and die line"
  }
  if {[llength $pins] == 0} {
    error "$path: no $pattern pins"
  }
  return [list $width $pins]
}

# List the names of the pins on one edge from its start
# Every pin must be on that edge. pin_order.tcl counts positions from the
# west end of a north or south edge and the south end of an east or west
# edge, so ascending position is the order from the edge's start.
proc edge_order {label pins edge} {
  set order {}
  set misplaced 0
  foreach pin [lsort -real -index 3 $pins] {
    lassign $pin name side
    if {$side ne $edge} {
      if {$misplaced < 10} {
        puts "  $label: $name is on the $side edge, not the $edge edge"
      }
      incr misplaced
    }
    lappend order $name
  }
  return [list $order $misplaced]
}

set failures 0
lassign [read_pins $base_path $bus_pattern] base_width base_pins
lassign [read_pins $eco_path $bus_pattern] eco_width eco_pins
puts "Pin order check: [llength $base_pins] $bus_pattern pins in $base_path, [llength $eco_pins] in $eco_path"

# Check the edges
# The base has the bus on the east edge. The ECO has it on the eastern 40%
# of the north edge.
lassign [edge_order base $base_pins east] base_order misplaced
incr failures $misplaced
lassign [edge_order ECO $eco_pins north] eco_order misplaced
incr failures $misplaced
set eco_start [expr {0.6 * $eco_width}]
set outside 0
foreach pin $eco_pins {
  lassign $pin name edge layer position
  if {$edge eq "north" && $position < $eco_start} {
    if {$outside < 10} {
      puts [format "  ECO: %s at x = %.4f um, west of the eastern 40%% (from %.4f um)" $name $position $eco_start]
    }
    incr outside
  }
}
incr failures $outside
puts "  edges: base east, ECO north from x = [format %.4f $eco_start] um, $failures pins elsewhere"

# Compare the orders
# Each edge is read from its start, the east edge from its south end and the
# north edge from its west end. The ECO revision moves the bus to the north
# edge from 0.6 of the die width eastward in the same pin order, with the
# memory-side registers spread in pin order from west to east under it
# (Design specification of the atomic home cluster, "ECO revision"), so the
# base's sequence from the south must reappear from the west. A walk around
# the outline would read the north edge from its east end and accept a
# mirrored bus, so a reversed order fails here.
set compared [expr {min([llength $base_order], [llength $eco_order])}]
set differing 0
for {set index 0} {$index < $compared} {incr index} {
  set base_name [lindex $base_order $index]
  set eco_name [lindex $eco_order $index]
  if {$base_name ne $eco_name} {
    if {$differing < 10} {
      puts "  order: place $index holds $base_name in the base and $eco_name in the ECO"
    }
    incr differing
  }
}
if {[llength $base_order] != [llength $eco_order]} {
  puts "  order: [llength $base_order] pins in the base and [llength $eco_order] in the ECO"
  incr differing [expr {abs([llength $base_order] - [llength $eco_order])}]
}
if {$differing > 0 && [lreverse $base_order] eq $eco_order} {
  puts "  order: the ECO's north edge holds the base order from its east end"
}
puts "  order: $differing of [expr {max([llength $base_order], [llength $eco_order])}] places differ"
incr failures $differing

if {$failures > 0} {
  puts "Pin order check: FAIL"
  exit 1
}
puts "Pin order check: pass, [llength $base_order] $bus_pattern pins in the same order"
