# Clock trunk timing at SS

set share $::env(TOP_TRUNK_SHARE)
set slew_limit $::env(TOP_TRUNK_SLEW)
set spef_path $::env(TOP_TRUNK_SPEF)

# Read the SS cells and the slice's slow view, one corner in the session
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "trunk_report.tcl: found [llength $files] files for $group ${vt}VT at SS"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(TOP_SLICE_LIB)

# Read the routed top, its parasitics and the func constraints
puts "Trunk: $::env(TOP_TRUNK_ODB) with $spef_path"
read_db $::env(TOP_TRUNK_ODB)
set ::env(SCAN_ENABLE_FREE) 0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $spef_path

# Time arrivals without derates, as the clock budget counts them
unset_timing_derate

# Collect the trunk from the root, stopping at the tap buffers
# A tap buffer's output is the root of the tree builder's tree and is not
# part of the trunk.
set block [ord::get_db_block]
set root [$block findInst clock_trunk_root]
if {$root eq "NULL"} {
  error "trunk_report.tcl: no clock_trunk_root"
}
set port_net [[$root findITerm A] getNet]
set stages [list [list $port_net ""]]
set queue [list $root]
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[string match clock_trunk_tap* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  lappend stages [list $net $inst]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clock_trunk_* [$load getName]]} {
      lappend queue $load
    }
  }
}
puts "Trunk: [llength $stages] nets from core_clk to the taps and slice clock pins"

# Read each trunk net's resistors and total capacitance from the SPEF
# The resistance to a load is the sum along the resistor path from the
# driver, which is a tree in the extraction's output.
set wanted {}
foreach entry $stages {
  dict set wanted [[lindex $entry 0] getName] 1
}
set file [open $spef_path]
set names {}
set net_name ""
set section ""
set spef {}
set resistors {}
set farads 1.0
set ohms_unit 1.0
while {[gets $file line] >= 0} {
  if {[regexp {^\*C_UNIT ([\d.]+) (\w+)} $line -> scale unit]} {
    set farads [expr {$scale * [dict get {FF 1.0 PF 1000.0} $unit]}]
    continue
  }
  if {[regexp {^\*R_UNIT ([\d.]+) (\w+)} $line -> scale unit]} {
    set ohms_unit [expr {$scale * [dict get {OHM 1.0 KOHM 1000.0} $unit]}]
    continue
  }
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && $section eq "" && $net_name eq ""} {
    dict set names "*$index" [string map {\\ ""} $name]
    continue
  }
  if {[regexp {^\*D_NET (\S+) ([\d.eE+-]+)} $line -> name cap]} {
    set name [expr {[dict exists $names $name] ? [dict get $names $name] : [string map {\\ ""} $name]}]
    set net_name [expr {[dict exists $wanted $name] ? $name : ""}]
    if {$net_name ne ""} {
      dict set spef $net_name cap [expr {$cap * $farads}]
      dict set resistors $net_name {}
    }
    set section ""
    continue
  }
  if {$net_name eq ""} {
    continue
  }
  if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
    continue
  }
  if {$line eq "*END"} {
    set net_name ""
    set section ""
    continue
  }
  if {$section eq "RES" && [regexp {^\d+ (\S+) (\S+) ([\d.eE+-]+)} $line -> from to ohms]} {
    dict lappend resistors $net_name [list $from $to [expr {$ohms * $ohms_unit}]]
  }
}
close $file
foreach entry $stages {
  set name [[lindex $entry 0] getName]
  if {![dict exists $spef $name]} {
    error "trunk_report.tcl: $name is not in $spef_path"
  }
}

# Map a SPEF node to its instance pin, through the name map
proc node_pin {node} {
  set node [string map {\\ ""} $node]
  if {[regexp {^(\*\d+)([:/])(.*)$} $node -> index divider rest] && [dict exists $::names $index]} {
    return "[dict get $::names $index]$divider$rest"
  }
  return $node
}

# Sum the resistance from the driver to each node
proc path_resistance {resistors driver} {
  set edges {}
  foreach resistor $resistors {
    lassign $resistor from to ohms
    set from [node_pin $from]
    set to [node_pin $to]
    dict lappend edges $from [list $to $ohms]
    dict lappend edges $to [list $from $ohms]
  }
  set reach [dict create $driver 0.0]
  set queue [list $driver]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $edges $node]} {
      continue
    }
    foreach edge [dict get $edges $node] {
      lassign $edge next ohms
      if {![dict exists $reach $next]} {
        dict set reach $next [expr {[dict get $reach $node] + $ohms}]
        lappend queue $next
      }
    }
  }
  return $reach
}

# Measure routed length by layer and count the vias of a net
proc wire_layers {net} {
  set lengths {}
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
      incr vias
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set run [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + $run}]
      }
      set previous $point
    }
  }
  return [list $lengths $vias]
}

proc rise {pin what} {
  set value [get_property [get_pins $pin] ${what}_max_rise]
  if {![string is double -strict $value]} {
    error "trunk_report.tcl: no rising $what at $pin"
  }
  return $value
}

# Report every stage on the rising edge
# The stage runs from the driver's input to its loads: the gate from A to Y
# and the wire from Y to each load. The port stage starts at the pin.
set port_slew [get_property [get_ports core_clk] slew_max_rise]
puts [format "Trunk: core_clk input transition %.1f ps rise" $port_slew]
set over {}
set low_nets {}
set low_limit 5.0
set slice_arrivals {}
set rows {}
foreach entry $stages {
  lassign $entry net inst
  set name [$net getName]
  lassign [wire_layers $net] lengths vias
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  set layer_text [join [lmap layer [lsort [dict keys $lengths]] {
    format "%s %.1f" $layer [dict get $lengths $layer]
  }] ", "]
  set resistance 0.0
  foreach resistor [dict get $resistors $name] {
    set resistance [expr {$resistance + [lindex $resistor 2]}]
  }
  set capacitance [dict get $spef $name cap]
  if {$inst eq ""} {
    set driver_pin ""
    set input_arrival 0.0
    set input_slew $port_slew
    set gate 0.0
    set reach [path_resistance [dict get $resistors $name] core_clk]
  } else {
    set driver_pin [$inst getName]/Y
    set input_arrival [rise [$inst getName]/A arrival]
    set input_slew [rise [$inst getName]/A slew]
    set gate [expr {[rise $driver_pin arrival] - $input_arrival}]
    set reach [path_resistance [dict get $resistors $name] [$inst getName]:Y]
  }
  puts [format "Trunk net %s: %.1f um (%s), %d vias, R %.0f ohm, C %.2f fF" $name $total $layer_text $vias $resistance $capacitance]

  # Hold the buffers' nets to M6 and M7 beyond their pin stacks
  # The stacks from M1 to M6 take under 3 um of wire below M6 on each net.
  set low 0.0
  dict for {layer length} $lengths {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] < 6} {
      set low [expr {$low + $length}]
    }
  }
  if {$inst ne "" && $low > $low_limit} {
    lappend low_nets [format "%s %.1f um" $name $low]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin "[$load getName]/[[$iterm getMTerm] getName]"
    set arrival [rise $pin arrival]
    set slew [rise $pin slew]
    set node [string map {\\ ""} "[$load getName]:[[$iterm getMTerm] getName]"]
    set path_ohms [expr {[dict exists $reach $node] ? [dict get $reach $node] : -1}]
    set wire [expr {$arrival - $input_arrival - $gate}]
    puts [format "Trunk stage %-26s -> %-30s in %6.1f ps slew %5.1f, gate %5.1f, wire %5.1f (path R %5.0f ohm), at %6.1f ps slew %5.1f" \
      [expr {$inst eq "" ? "core_clk" : [$inst getName]}] $pin $input_arrival $input_slew $gate $wire $path_ohms $arrival $slew]
    lappend rows [list $name [expr {$inst eq "" ? "core_clk" : [$inst getName]}] $total $layer_text $resistance $capacitance $input_slew $gate $wire $pin $arrival $slew]
    if {[string match clock_trunk_* [$load getName]] && [$load getName] ne "clock_trunk_root" && $slew > $slew_limit} {
      lappend over [format "%s %.1f ps" $pin $slew]
    }
    if {[[$load getMaster] getName] eq "ahc_slice"} {
      lappend slice_arrivals [list $pin $arrival]
    }
  }
}

# Write the stages for the run record
if {[info exists ::env(TOP_TRUNK_TABLE)]} {
  set table [open $::env(TOP_TRUNK_TABLE) w]
  puts $table "net,driver,length_um,layers,r_ohm,c_ff,input_slew_ps,gate_ps,wire_ps,load,arrival_ps,load_slew_ps"
  foreach row $rows {
    puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.2f $value] : "\"$value\""}}] ,]
  }
  close $table
  puts "Trunk: stages written to $::env(TOP_TRUNK_TABLE)"
}

# Judge the slice clock pins and the repeater inputs
if {[llength $slice_arrivals] != 8} {
  error "trunk_report.tcl: found [llength $slice_arrivals] slice clock pins"
}
set slice_arrivals [lsort -real -index 1 $slice_arrivals]
foreach entry $slice_arrivals {
  puts [format "Trunk: %-28s %.1f ps" {*}$entry]
}
set earliest [lindex $slice_arrivals 0 1]
set latest [lindex $slice_arrivals end 1]
puts [format "Trunk: slice clock pins at %.1f to %.1f ps rise at SS, share %.0f ps" $earliest $latest $share]
puts "Trunk: [llength $over] repeater inputs over $slew_limit ps"
foreach entry $over {
  puts "Trunk:   $entry"
}
puts "Trunk: [llength $low_nets] buffer nets with more than $low_limit um below M6"
foreach entry $low_nets {
  puts "Trunk:   $entry"
}
if {$latest > $share || [llength $over] || [llength $low_nets]} {
  error [format "trunk_report.tcl: the trunk misses its share (latest %.1f ps, %d slews over %s ps, %d nets below M6)" \
    $latest [llength $over] $slew_limit [llength $low_nets]]
}
puts "Trunk: within its share"
