# Slice floorplan and scan check

# Run with openroad -no_init -exit. CHECK_DATABASE names the placed slice
# (.odb, or .def with CHECK_LEFS), CHECK_CONFIG the flow settings and
# CHECK_MAKE the make fragment. Every check prints PASS or FAIL, and any
# failure, or a check that cannot run, ends with a non-zero exit.
set utilization_target 53.0
set utilization_band 3.0
set sram_master fakeram7_64x256
set record_master fakeregfile_128x64
set pin_layers {M3 M5}
set power_pin_layer M6

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Read the flow settings
proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}
foreach name {CHECK_DATABASE CHECK_CONFIG CHECK_MAKE} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set config [read_settings $::env(CHECK_CONFIG)]
set fragment [read_settings $::env(CHECK_MAKE)]
puts "Checking $::env(CHECK_DATABASE) against $::env(CHECK_CONFIG)"

# Load the slice
set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: no block in $database"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Gather macros and standard cells
set srams {}
set records {}
set cells {}
set std_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram7_64x256 { lappend srams $inst }
      fakeregfile_128x64 { lappend records $inst }
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set std_area [expr {$std_area + $area}]
  lappend cells $inst
}
verdict [expr {$unplaced == 0 && [llength $cells] > 0}] placed "[llength $cells] standard cells, $unplaced instances unplaced"

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $std_area / ($core_area - $macro_area)}]
set signoff_utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization \
  [format "%.1f%% of the core less macros (target %.0f%% +/- %.0f), %.1f%% with macros as signoff counts" \
    $utilization $utilization_target $utilization_band $signoff_utilization]

# Macro count, position and orientation
verdict [expr {[llength $srams] == 2 && [llength $records] == 1}] macros \
  "[llength $srams] $sram_master, [llength $records] $record_master"
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
proc pin_edge_x {inst} {
  # The kit's SRAM pins lie on the master's west edge
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 - MX { return [$box xMin] }
    MY - R180 { return [$box xMax] }
    default { return "" }
  }
}
set west_flush 0
set east_flush 0
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  set south [expr {[$box yMin] == [$core yMin]}]
  if {[$box xMin] == [$core xMin] && $south} {
    incr west_flush
    set edge [pin_edge_x $inst]
    verdict [expr {$edge ne "" && $edge == [$box xMax]}] macro_facing "$name at the south-west corner, [$inst getOrient], pins toward the centre"
  } elseif {[$box xMax] == [$core xMax] && $south} {
    incr east_flush
    set edge [pin_edge_x $inst]
    verdict [expr {$edge ne "" && $edge == [$box xMin]}] macro_facing "$name at the south-east corner, [$inst getOrient], pins toward the centre"
  } else {
    verdict 0 macro_corner "$name at [um [$box xMin]] [um [$box yMin]] is not flush with a south corner"
  }
}
verdict [expr {$west_flush == 1 && $east_flush == 1}] macro_corners "$west_flush SRAM at the south-west corner, $east_flush at the south-east corner"
foreach inst $records {
  set box [$inst getBBox]
  set above 0
  foreach sram $srams {
    set other [$sram getBBox]
    if {[$other xMax] == [$core xMax] && [$box yMin] >= [$other yMax]} {
      set above 1
    }
  }
  set facing [expr {[$inst getOrient] in {R0 MX}}]
  verdict [expr {[$box xMax] == [$core xMax] && $above && $facing}] record_file \
    "[$inst getName] at [um [$box xMin]] [um [$box yMin]], [$inst getOrient], on the east edge above the east SRAM with its pins toward the centre"
}

# Keep-outs around the macros
set halo_x [expr {round([dict get $config MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $config MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach macro [concat $srams $records] {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keepout \
  "[llength $intruders] cells within [um $halo_x] x [um $halo_y] um of a macro [lrange $intruders 0 4]"

# Pin sides and layers
set wrong_side {}
set wrong_layer {}
set signal_pins 0
set power_pins 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "[$bterm getName] (unplaced)"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $power_pin_layer} {
          incr power_pins
        }
      }
    }
    continue
  }
  incr signal_pins
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        lappend wrong_side "[$bterm getName] at [um [$box xMin]] [um [$box yMin]]"
      }
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        lappend wrong_layer "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {$signal_pins > 0 && [llength $wrong_side] == 0}] pin_side \
  "$signal_pins signal pins, [llength $wrong_side] off the north edge [lrange $wrong_side 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] pin_layer \
  "[llength $wrong_layer] signal pins off $pin_layers [lrange $wrong_layer 0 4]"
verdict [expr {$power_pins > 0}] power_pins "$power_pins supply pin shapes on $power_pin_layer"

# Routing layers
set top_layer [dict get $config MAX_ROUTING_LAYER]
verdict [expr {$top_layer eq "M6"}] routing_layers "MAX_ROUTING_LAYER is $top_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 6} {
        lappend high [$net getName]
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] layer_use "[llength [lsort -unique $high]] nets with shapes above M6"

# Scan flops only
set plain {}
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"
set dont_use [dict get $fragment SLICE_DONT_USE]
verdict [expr {[lsearch -exact $dont_use DFFHQx4*] >= 0}] dont_use "SLICE_DONT_USE is $dont_use"

# Scan chains
# Follow each chain from scan_in through buffers to the next SI pin, and
# from the last flop through the scan_en gate to scan_out.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master] || [string match AND2* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set chain_count [dict get $config SCAN_CHAINS]
set chained [dict create]
set complete 0
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 scan_chain "scan_in\[$bit\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} {
        set end "loop at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $bit
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "open QN at [$inst getName]"
        break
      }
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      set end "[llength $flops] scan inputs and [llength $ports] ports on one link"
      break
    }
  }
  set ok [expr {$end eq "scan_out\[$bit\]" && $length > 0}]
  if {$ok} {
    incr complete
  }
  verdict $ok scan_chain "scan_in\[$bit\] through $length flops to $end"
}
verdict [expr {$complete == $chain_count && $chain_count == 8}] scan_chains "$complete of $chain_count chains complete, 8 required"
verdict [expr {[dict size $chained] == [llength $scan_flops]}] scan_coverage \
  "[dict size $chained] of [llength $scan_flops] scan flops on a chain"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
