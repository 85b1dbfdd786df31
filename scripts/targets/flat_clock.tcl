# Flat clock insertion and skew

source [file dirname [info script]]/common.tcl
set corner [setting flat_clock TARGET_CORNER]
set target "flat_clock $corner"
set insertion_limit_ps 595.0
set skew_limit_ps 100.0

# Load the block flat at one corner, with propagated clocks and no derates
load_flat_design $target $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(TARGET_SDC)] && $::env(TARGET_SDC) ne "" ? $::env(TARGET_SDC) : "constraints/ahc_cluster.sdc"}]
puts "Reading $sdc"
read_sdc $sdc
unset_timing_derate
set_units -time ps

# Collect the arrival at every register and SRAM clock pin
# Clock gates are cells of the tree, not sinks. Pin properties come in the
# user's time unit, ps here.
set sinks {}
set gates 0
set other_clock 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    incr gates
    continue
  }

  # Skip the register-port domain, which reg_clk clocks in func
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  if {"core_clk" ni $clock_names} {
    incr other_clock
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    cannot_measure $target "no clock arrival at [get_full_name $pin]"
  }
  lappend sinks [list $arrival [get_full_name $pin] $cell]
}
if {[llength $sinks] == 0} {
  cannot_measure $target "no register clock pin on core_clk"
}
set sinks [lsort -real -index 0 $sinks]
puts "Sinks on core_clk: [llength $sinks], clock gates left out: $gates, sinks of another clock left out: $other_clock"

# Write every register's arrival for a later comparison
# This covers the register-port domain too, on the clock that reaches it.
if {[info exists ::env(TARGET_ARRIVALS)] && $::env(TARGET_ARRIVALS) ne ""} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clock_names {}
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_name $clock]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clock_names] == 0 || ![string is double -strict $arrival]} {
      cannot_measure $target "no clock arrival at [get_full_name $pin]"
    }
    lappend rows [format "%s\t%s\t%.2f" [get_full_name $pin] [join [lsort $clock_names] +] $arrival]
  }
  file mkdir [file dirname $::env(TARGET_ARRIVALS)]
  set file [open $::env(TARGET_ARRIVALS) w]
  puts $file "# Clock arrival at every register clock pin, $corner corner, written by flat_clock.tcl"
  puts $file "# pin\tclock\tarrival_ps"
  puts $file [join [lsort $rows] "\n"]
  close $file
  puts "Arrivals of [llength $rows] register clock pins written to $::env(TARGET_ARRIVALS)"
}

# Split the arrivals by level for the budget
foreach level {top slice} {
  set times {}
  foreach sink $sinks {
    set in_slice [string match g_slice* [lindex $sink 1]]
    if {($level eq "slice") == $in_slice} {
      lappend times [lindex $sink 0]
    }
  }
  if {[llength $times] > 0} {
    puts [format "  %-5s %7d sinks from %.1f to %.1f ps" $level [llength $times] [lindex $times 0] [lindex $times end]]
  }
}

# Judge the latest arrival and the spread
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "Earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "Latest   %.1f ps at %s" $latest $latest_pin]
set insertion_met [expr {$latest <= $insertion_limit_ps}]
set skew_met [expr {$skew <= $skew_limit_ps}]
puts [format "Insertion %.1f ps (limit %.0f) %s" $latest $insertion_limit_ps [expr {$insertion_met ? "met" : "MISSED"}]]
puts [format "Skew %.1f ps (limit %.0f) %s" $skew $skew_limit_ps [expr {$skew_met ? "met" : "MISSED"}]]
finish $target [expr {$insertion_met && $skew_met}] \
  [format "insertion %.1f ps against %.0f, skew %.1f ps against %.0f" $latest $insertion_limit_ps $skew $skew_limit_ps]
