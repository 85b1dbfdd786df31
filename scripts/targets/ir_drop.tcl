# Static IR drop of one level

source [file dirname [info script]]/common.tcl
set level [setting ir_drop TARGET_LEVEL]
set target "ir_drop $level"
set limit_pct [setting $target TARGET_LIMIT_PCT]
set corner typical
set supply_volts 0.7
set macro_mw {fakeram7_64x256 1.2 fakeregfile_128x64 0.6}

# Sum the workload power of each instance from a signoff power table
# Columns: instance, cell, internal, switching, leakage, total (W).
proc read_power_table {target path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    cannot_measure $target "$path does not start with the power table's header"
  }
  set table [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      cannot_measure $target "unparsed line in $path: $line"
    }
    dict set table [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  if {[dict size $table] == 0} {
    cannot_measure $target "$path lists no instance"
  }
  return $table
}

# Read the power inputs before the database, so that a bad table stops early
# TARGET_POWER names the workload's power table, or gives "activity A" for a
# development run, in which the timer's power at a switching activity A
# stands in for the workload.
set power [setting $target TARGET_POWER]
if {![regexp {^activity ([0-9.]+)$} $power -> activity]} {
  set activity ""
  set table [read_power_table $target [input_file $target TARGET_POWER]]
}

# Each slice in the top draws the slice's own total, from its power table
# with the SRAMs added, or from a figure in mW
if {$level eq "top"} {
  set slice_power [setting $target TARGET_SLICE_POWER]
  if {[string is double -strict $slice_power]} {
    set slice_mw $slice_power
  } else {
    set slice_mw 0.0
    foreach {instance row} [read_power_table $target [input_file $target TARGET_SLICE_POWER]] {
      lassign $row cell watts
      set slice_mw [expr {$slice_mw + 1000.0 * $watts}]
      if {[dict exists $macro_mw $cell]} {
        set slice_mw [expr {$slice_mw + [dict get $macro_mw $cell]}]
      }
    }
  }
  puts [format "Each slice draws %.2f mW" $slice_mw]
}

# Load the level
# The grid solver takes the timer's power for every cell that has Liberty
# and ignores set_pdnsim_inst_power there, so a workload run reads no
# Liberty and no SDC. With them loaded, the slice's top row drew about 20
# times its workload current at the timer's default activity.
if {$activity ne ""} {
  read_corner_libraries $target $corner
  set block [load_database $target [input_file $target TARGET_ODB]]
  set ::env(SIGNOFF_MODE) func
  read_sdc [setting $target TARGET_SDC]
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  set block [load_database $target [input_file $target TARGET_ODB]]
  set_cmd_units -resistance kOhm -capacitance fF -distance um
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, so that the grid solver can run. The database holds setRC's figures
# for M1 to M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Set each instance's power
set total_w 0.0
if {$activity ne ""} {
  puts "Development run: every net switches at an activity of $activity, not the workload's"
  estimate_parasitics -placement
  set_power_activity -global -activity $activity -duty 0.5
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] end]
      set total_w [expr {$total_w + $watts}]
    }
  }
} else {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  dict for {instance row} $table {
    set watts [lindex $row 1]
    if {![dict exists $by_name $instance]} {
      cannot_measure $target "the power table names $instance, which $level does not hold"
    }
    set inst [dict get $by_name $instance]
    if {![[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set total_w [expr {$total_w + $watts}]
    }
  }
}

# Add the macros' power
# SRAMs draw the specification's figures on top of their Liberty power.
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] / 1000.0}]
    if {$activity eq "" && [dict exists $table [string map {\\ {}} [$inst getName]]]} {
      set watts [expr {$watts + [lindex [dict get $table [string map {\\ {}} [$inst getName]]] 1]}]
    }
  } elseif {$master eq "ahc_slice"} {
    set watts [expr {$slice_mw / 1000.0}]
  } elseif {[[$inst getMaster] isBlock]} {
    cannot_measure $target "no power figure for the macro $master"
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_w [expr {$total_w + $watts}]
  incr macros
}
puts [format "Power of %s: %.2f mW, %d macros included" $level [expr {$total_w * 1000.0}] $macros]

# Solve each rail from its pins on the grid's top layer
set ok 1
set summary {}
foreach net {VDD VSS} {
  set voltages [file join [setting $target TARGET_WORK] ir_${level}_$net.csv]
  file mkdir [file dirname $voltages]
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  if {[catch {analyze_power_grid -net $net -source_type FULL -voltage_file $voltages} message]} {
    cannot_measure $target "the grid solver stopped on $net ($message)"
  }
  if {![file isfile $voltages]} {
    cannot_measure $target "the grid solver wrote no voltages for $net"
  }

  # Find the worst node
  set handle [open $voltages]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    cannot_measure $target "$voltages does not start with the solver's header"
  }
  set nodes 0
  set worst -1.0
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign $fields instance terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
        || ![string is double -strict $volts]} {
      cannot_measure $target "unparsed line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place [format "%s at (%.3f, %.3f) um on %s" $instance $x $y $layer]
    }
    incr nodes
  }
  if {$nodes == 0} {
    cannot_measure $target "no node voltage in $voltages"
  }
  set pct [expr {100.0 * $worst / $supply_volts}]
  set met [expr {$pct <= $limit_pct}]
  set ok [expr {$ok && $met}]
  puts [format "%s: worst drop %.2f mV over %d nodes, %.3f%% of %.2f V (limit %.1f%%) %s" \
    $net [expr {$worst * 1000.0}] $nodes $pct $supply_volts $limit_pct [expr {$met ? "met" : "MISSED"}]]
  puts "$net: worst node $place"
  lappend summary [format "%s %.3f%%" $net $pct]
}
finish $target $ok "[join $summary {, }] against $limit_pct%"
