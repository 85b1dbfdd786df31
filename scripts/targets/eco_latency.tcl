# ECO clock arrivals against the base

source [file dirname [info script]]/common.tcl
set corner [setting eco_latency TARGET_CORNER]
set target "eco_latency $corner"
set base_file [input_file $target TARGET_BASE_ARRIVALS]
set eco_file [input_file $target TARGET_ECO_ARRIVALS]
set tolerance_ps [setting $target TARGET_TOLERANCE_PS]
if {![string is double -strict $tolerance_ps] || $tolerance_ps < 0} {
  cannot_measure $target "TARGET_TOLERANCE_PS is $tolerance_ps, not a time in ps"
}

# Read an arrival file into {pin {clock arrival}}
proc read_arrivals {target path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set arrivals [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      cannot_measure $target "unparsed line $number of $path: $line"
    }
    lassign $fields pin clock arrival
    if {[dict exists $arrivals $pin]} {
      cannot_measure $target "$pin is listed twice in $path"
    }
    dict set arrivals $pin [list $clock $arrival]
  }
  if {[dict size $arrivals] == 0} {
    cannot_measure $target "$path lists no register"
  }
  puts "Read [dict size $arrivals] register clock pins from $path"
  return $arrivals
}
set base [read_arrivals $target $base_file]
set eco [read_arrivals $target $eco_file]

# Compare every register of the base
set missing {}
set reclocked {}
set shifted {}
set worst 0.0
set worst_pin ""
dict for {pin entry} $base {
  lassign $entry clock arrival
  if {![dict exists $eco $pin]} {
    lappend missing $pin
    continue
  }
  lassign [dict get $eco $pin] eco_clock eco_arrival
  if {$eco_clock ne $clock} {
    lappend reclocked "$pin ($clock, now $eco_clock)"
    continue
  }
  set change [expr {$eco_arrival - $arrival}]
  if {abs($change) > abs($worst)} {
    set worst $change
    set worst_pin $pin
  }
  if {abs($change) > $tolerance_ps} {
    lappend shifted [format "%s (%+.2f ps)" $pin $change]
  }
}
set added {}
foreach pin [dict keys $eco] {
  if {![dict exists $base $pin]} {
    lappend added $pin
  }
}

# Judge
puts [format "Largest change %+.2f ps at %s, tolerance %.1f ps" $worst $worst_pin $tolerance_ps]
foreach {label names} [list "missing in the ECO" $missing "added in the ECO" $added \
  "on another clock" $reclocked "beyond the tolerance" $shifted] {
  puts [format "Registers %s: %d" $label [llength $names]]
  foreach name [lrange $names 0 9] {
    puts "  $name"
  }
}
set ok [expr {[llength $missing] + [llength $added] + [llength $reclocked] + [llength $shifted] == 0}]
finish $target $ok [format "%d registers, largest change %+.2f ps against %.1f ps, %d shifted beyond it, %d missing, %d added, %d on another clock" \
  [dict size $base] $worst $tolerance_ps [llength $shifted] [llength $missing] [llength $added] [llength $reclocked]]
