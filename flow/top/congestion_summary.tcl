# Spine congestion summary

# Summarize a routing congestion map by quarter of the spine and for the
# eastern 40% of the outline, where the memory-side bus lands in the ECO
# revision. Only grid cells inside the spine count.
proc congestion_summary {csv spine_bottom spine_top die_width} {
  set quarters {}
  for {set quarter 0} {$quarter < 5} {incr quarter} {
    lappend quarters [dict create cells 0 sum 0.0 hot 0]
  }
  set file [open $csv]
  gets $file header
  set read 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {![string is double -strict $value]} {
      error "congestion_summary: unreadable line '$line' in $csv"
    }
    incr read
    set y [expr {($y0 + $y1) / 2.0}]
    if {$y < $spine_bottom || $y > $spine_top} {
      continue
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set groups [list [expr {min(3, int(4 * $x / $die_width))}]]
    if {$x >= 0.6 * $die_width} {
      lappend groups 4
    }
    foreach group $groups {
      set entry [lindex $quarters $group]
      dict incr entry cells
      dict set entry sum [expr {[dict get $entry sum] + $value}]
      if {$value > 80.0} {
        dict incr entry hot
      }
      lset quarters $group $entry
    }
  }
  close $file
  if {$read == 0} {
    error "congestion_summary: no grid cells in $csv"
  }
  set names {"west quarter" "second quarter" "third quarter" "east quarter" "eastern 40%"}
  foreach name $names entry $quarters {
    set cells [dict get $entry cells]
    if {$cells == 0} {
      error "congestion_summary: no spine grid cells in the $name"
    }
    puts [format "Spine %-15s mean use %5.1f%%, %5.1f%% of %d grid cells above 80%%" $name \
      [expr {[dict get $entry sum] / $cells}] [expr {100.0 * [dict get $entry hot] / $cells}] $cells]
  }
}
