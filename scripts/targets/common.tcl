# Target script helpers

# End the run with a verdict
proc finish {name ok summary} {
  if {$ok} {
    puts "PASS $name: $summary"
    exit 0
  }
  puts "FAIL $name: $summary"
  exit 1
}

# Stop on anything that cannot be measured
proc cannot_measure {name reason} {
  puts "FAIL $name: cannot measure, $reason"
  exit 1
}

# Read a setting from the environment
proc setting {name variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot_measure $name "$variable is not set"
  }
  return $::env($variable)
}

# Read a file name from the environment and require the file
proc input_file {name variable} {
  set path [setting $name $variable]
  if {![file isfile $path] || [file size $path] == 0} {
    cannot_measure $name "$variable names $path, which is missing or empty"
  }
  return $path
}

# Load a database, or stop
proc load_database {name path} {
  puts "Reading $path"
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    cannot_measure $name "no block in $path"
  }
  return $block
}

# Open a database beside any other, for geometry alone
proc open_database {name path} {
  puts "Reading $path"
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    cannot_measure $name "$path cannot be read ($message)"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    cannot_measure $name "no block in $path"
  }
  return [$chip getBlock]
}

# Read the standard cells and SRAM views of one corner
proc read_corner_libraries {name corner} {
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    cannot_measure $name "unknown corner $corner"
  }
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {L R SL} {
    # Read the files that the platform names, since the FF folder also holds
    # a later SIMPLE library
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        cannot_measure $name "[llength $found] Liberty files for ${group} ${vt}VT at $suffix"
      }
      read_liberty [lindex $found 0]
    }
  }

  # The SRAM views are typical only, so every corner reads them
  foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  puts "Read the $corner corner ($suffix) Liberty"
}

# Tell fill and decap from cells that count
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc to_um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Load both levels flat, with each level's parasitics
# The slice netlist defines ahc_slice, so the top links it as a module and
# each copy reads the slice SPEF under its own instance path.
proc load_flat_design {name corner} {
  set slice_netlist [input_file $name TARGET_SLICE_NETLIST]
  set slice_spef [input_file $name TARGET_SLICE_SPEF]
  set top_netlist [input_file $name TARGET_TOP_NETLIST]
  set top_spef [input_file $name TARGET_TOP_SPEF]
  read_corner_libraries $name $corner
  puts "Reading $slice_netlist and $top_netlist"
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if {![link_design ahc_cluster]} {
    cannot_measure $name "the netlists do not link"
  }
  set copies [get_cells -quiet -filter "ref_name == ahc_slice" *]
  if {[llength $copies] != 8} {
    cannot_measure $name "[llength $copies] slice instances in the top netlist, not 8"
  }
  foreach copy $copies {
    if {![get_property $copy is_hierarchical]} {
      cannot_measure $name "[get_full_name $copy] is a leaf cell, so the slice netlist was not linked"
    }
  }

  # Read the parasitics
  puts "Reading $top_spef"
  read_spef $top_spef
  foreach copy $copies {
    puts "Reading $slice_spef for [get_full_name $copy]"
    read_spef -path [get_full_name $copy] $slice_spef
  }

  # Every loaded net must carry parasitics
  # A driver with nothing on its net (a clock tree's load cell, an unused
  # SRAM output or port bit) carries none and is left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    cannot_measure $name "the parasitic annotation report has no count: [string range $annotation 0 200]"
  }
  set missing {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      cannot_measure $name "the annotation report names $driver, which is neither a pin nor a port"
    }
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  }
  puts "Parasitics: [llength $missing] loaded and $unloaded unloaded drivers unannotated, $partial partially annotated"
  if {[llength $missing] + $unloaded != $listed} {
    cannot_measure $name "read [expr {[llength $missing] + $unloaded}] drivers from an annotation report of $listed"
  }
  if {[llength $missing] > 0 || $partial > 0} {
    cannot_measure $name "the SPEF misses loaded nets, such as [lrange $missing 0 4]"
  }
  return $copies
}
