# Sign-off ECO procedures

# Load the cells of each corner, with the macros' typical views at all three
# The corners are named as the flow names them: slow, typical, fast.
proc eco_load_libraries {macro_libs} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  define_corners slow typical fast
  foreach {corner suffix} {slow SS typical TT fast FF} {
    foreach vt {L R SL} {
      foreach pattern [list AO_${vt}VT_${suffix}_nldm_211120 INVBUF_${vt}VT_${suffix}_nldm_220122 \
        OA_${vt}VT_${suffix}_nldm_211120 SIMPLE_${vt}VT_${suffix}_nldm_211120 SEQ_${vt}VT_${suffix}_nldm_220123] {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${pattern}.lib*]
        if {[llength $files] != 1} {
          error "eco.tcl: found [llength $files] files for asap7sc7p5t_${pattern}"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach lib $macro_libs {
      set file [dict get $lib $corner]
      if {![file exists $file]} {
        error "eco.tcl: no view $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# Keep the flow's excluded cells out of the repair
# Without the list, repair_design in slice-11's first ECO buffered a long
# wire with HB1xp67 delay cells, whose 271 ps edge cost 96 ps of setup once
# the new nets were routed and extracted.
proc eco_dont_use {} {
  foreach pattern $::env(ECO_DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] == 0} {
      error "eco.tcl: no cell matches $pattern"
    }
    set_dont_use $cells
  }
  puts "ECO: cells kept out of repair: $::env(ECO_DONT_USE)"
}

# Load every mode at every corner in one session
# OpenSTA refuses to read a second SDC over the first (an input delay with a
# reference pin can't be replaced), so each mode gets its own SDC read and
# one scene a corner: the first mode's scenes are named slow, typical and
# fast, the others MODE_slow and so on. The cells are read once, and each
# scene names the files of its corner. Call before read_db; the SDC is read
# with SIGNOFF_MODE set to each mode, after the database.
proc eco_corner_libraries {corner macro_libs} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach pattern [list AO_${vt}VT_${suffix}_nldm_211120 INVBUF_${vt}VT_${suffix}_nldm_220122 \
      OA_${vt}VT_${suffix}_nldm_211120 SIMPLE_${vt}VT_${suffix}_nldm_211120 SEQ_${vt}VT_${suffix}_nldm_220123] {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${pattern}.lib*]
      if {[llength $found] != 1} {
        error "eco.tcl: found [llength $found] files for asap7sc7p5t_${pattern}"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach lib $macro_libs {
    set file [dict get $lib $corner]
    if {![file exists $file]} {
      error "eco.tcl: no view $file"
    }
    lappend files $file
  }
  return $files
}

proc eco_read_libraries_once {macro_libs} {
  foreach corner {slow typical fast} {
    foreach file [eco_corner_libraries $corner $macro_libs] {
      read_liberty $file
    }
  }
}

proc eco_define_scenes {macro_libs sdc modes spef} {
  set first [lindex $modes 0]
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
  }
  set scenes {}
  foreach mode $modes {
    foreach corner {slow typical fast} {
      set scene [expr {$mode eq $first ? $corner : "${mode}_$corner"}]
      define_scene $scene -mode $mode -liberty [eco_corner_libraries $corner $macro_libs]
      lappend scenes $scene
    }
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  puts "ECO: scenes $scenes"
  return $scenes
}

# Read one parasitics file a corner
proc eco_read_parasitics {folder} {
  foreach {corner name} {slow SS typical TT fast FF} {
    set file $folder/$name.spef
    if {![file exists $file]} {
      error "eco.tcl: no parasitics $file"
    }
    puts "ECO: reading $file for the $corner corner"
    read_spef -corner $corner $file
  }
}

# Print the figures that the ECO works on
proc eco_report {label} {
  puts "ECO $label: setup, hold and total negative setup slack over every corner"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_check_types -max_slew -max_capacitance -violators > $::eco_folder/${label}_electrical.rpt
  set file [open $::eco_folder/${label}_electrical.rpt]
  set violations [llength [regexp -all -inline {VIOLATED} [read $file]]]
  close $file
  puts "ECO $label: $violations slew and load violations"
}

# Record each signal net's pins and each cell's master and place
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [list $nets $cells]
}

# Take the wires off every net whose pins changed or whose cells changed or moved
# The names go to ::eco_unrouted_names, and a net loses its mark from
# eco_mark_guides.
proc eco_unroute_changed {snapshot} {
  set ::eco_unrouted_names {}
  lassign $snapshot nets cells
  set block [ord::get_db_block]
  set changed_cells 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set mark [odb::dbBoolProperty_find $net eco_keep_guides]
      if {$mark ne "NULL"} {
        odb::dbProperty_destroy $mark
      }
      lappend ::eco_unrouted_names $name
      incr unrouted
    }
  }
  foreach inst [$block getInsts] {
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
      incr changed_cells
    }
  }
  puts "ECO: $changed_cells new, resized or moved cells, $unrouted nets to route again"
  return $unrouted
}

# Mark the nets that an earlier session changed for the incremental route
# The incremental global route follows only the edits made after its start.
# Each net that an earlier session changed has one pin taken off and put
# back, so that the router takes it up again.
proc eco_mark_changed {snapshot} {
  lassign $snapshot nets cells
  set block [ord::get_db_block]
  set marked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {!$moved && [dict exists $nets [$net getName]] && [dict get $nets [$net getName]] eq [lsort $pins]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[dict exists $nets [$net getName]]} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    } else {
      # A net that the earlier session made is unknown to the router, so it
      # is made again.
      set name [$net getName]
      set type [$net getSigType]
      foreach iterm $iterms {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create [ord::get_db_block] $name]
      $net setSigType $type
      foreach iterm $iterms {
        $iterm connect $net
      }
    }
    incr marked
  }
  puts "ECO: $marked nets changed by the earlier session marked for routing"
}

# Remove the fill and decap cells, which the flow put in every gap
proc eco_remove_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "ECO: removed $removed fill and decap cells"
}

# Legalize only the new and resized cells
# The others are locked, so that their wires stay valid.
proc eco_legalize {snapshot} {
  lassign $snapshot nets cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
      continue
    }
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Mark nets whose new guides later sessions keep until the detailed route
# A stage that routes a few nets globally on layers of its own (the clock
# balance) marks them, so that a later session's full global route does not
# route them again on the signal layers.
proc eco_mark_guides {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: no net $name to mark"
    }
    if {[odb::dbBoolProperty_find $net eco_keep_guides] eq "NULL"} {
      odb::dbBoolProperty_create $net eco_keep_guides 1
    }
  }
  puts "ECO: guides of [llength $names] nets marked to be kept"
}

# Keep the guides of every net that still has its wires, or is marked
proc eco_keep_guides {} {
  set kept [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ([$net getWire] eq "NULL" && [odb::dbBoolProperty_find $net eco_keep_guides] eq "NULL")} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    dict set kept [$net getName] $guides
  }
  return $kept
}

# Put the kept guides back after a full global route
# The full route writes new guides for every net. The routed nets keep their
# wires, and their old guides go back so that the detailed router treats
# them as before.
proc eco_restore_guides {kept} {
  set restored 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $kept $name]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry [dict get $kept $name] {
      lassign $entry layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      incr restored
    }
  }
  puts "ECO: $restored guides restored on [dict size $kept] routed nets"
}
