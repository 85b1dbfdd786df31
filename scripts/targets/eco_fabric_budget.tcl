# ECO fabric port budgets

source [file dirname [info script]]/common.tcl
set target "eco_fabric_budget"
set budget_ps 625.0
set netlist [input_file $target TARGET_ECO_NETLIST]
set sdc [input_file $target TARGET_ECO_SDC]
set written [setting $target TARGET_WORK]/eco_fabric_budget.sdc

# Load the top with its constraints in func
# The slices stay black boxes, since only the top's ports are read.
read_corner_libraries $target slow
puts "Reading $netlist"
read_verilog $netlist
if {![link_design ahc_cluster]} {
  cannot_measure $target "$netlist does not link"
}
set ::env(SIGNOFF_MODE) func
set SIGNOFF_MODE func
puts "Reading $sdc in func"
if {[catch {read_sdc $sdc} message]} {
  cannot_measure $target "$sdc cannot be read ($message)"
}

# Write the constraints as the timer holds them
# A later delay on the same clock edge replaces an earlier one, so the
# written file shows what the timer uses for each port. Delays added on
# another edge or clock stay beside it, and every one must meet the budget.
file mkdir [file dirname $written]
write_sdc -digits 3 $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file

# Collect the least -max delay on each fabric port
set delays [dict create]
set unread 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line -> way]} {
    continue
  }
  if {[string first "fab_" $line] < 0} {
    continue
  }
  if {![regexp {^set_\w+_delay (-?[0-9.]+) } $line -> value]
      || !([regexp {get_ports \{([^\}]+)\}\]} $line -> names] || [regexp {get_ports ([^\s\{\}]+)\]$} $line -> names])} {
    incr unread
    puts "Unread line: $line"
    continue
  }
  set max [expr {[string match "* -min *" $line] ? 0 : 1}]
  if {!$max} {
    continue
  }
  foreach name $names {
    dict set delays $way $name [expr {[dict exists $delays $way $name] ? min([dict get $delays $way $name], $value) : $value}]
  }
}
if {$unread > 0} {
  cannot_measure $target "$unread delay lines on fabric ports could not be read from $written"
}

# Judge every fabric port
set ok 1
set summary {}
foreach way {input output} {
  set ports [get_ports -quiet -filter "direction == $way" fab_*]
  if {[llength $ports] == 0} {
    cannot_measure $target "no fabric $way port in $netlist"
  }
  set missing {}
  set short {}
  set least 1e9
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $delays $way $name]} {
      lappend missing $name
      continue
    }
    set value [dict get $delays $way $name]
    set least [expr {min($least, $value)}]
    if {$value < $budget_ps} {
      lappend short "$name ($value ps)"
    }
  }
  puts [format "Fabric %ss: %d ports, least -max delay %.1f ps, %d without one, %d under %.0f ps" \
    $way [llength $ports] $least [llength $missing] [llength $short] $budget_ps]
  if {[llength $missing]} {
    set ok 0
    puts "  without a delay: [lrange $missing 0 4]"
  }
  if {[llength $short]} {
    set ok 0
    puts "  under the budget: [lrange $short 0 4]"
  }
  lappend summary [format "%ss %.1f ps at least over %d ports" $way $least [llength $ports]]
}
finish $target $ok "[join $summary {, }] against $budget_ps ps"
