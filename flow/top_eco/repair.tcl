# Timing repair of the ECO revision

source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder
set routed $::env(TOP_ECO_ROUTED)

# Load the top with the slice views at every corner
set views $::env(TOP_ECO_SLICE_VIEWS)
set macro_libs [list [dict create slow $views/ahc_slice_slow.lib typical $views/ahc_slice_typ.lib \
  fast $views/ahc_slice_fast.lib]]
eco_load_libraries $macro_libs
read_db $::env(TOP_ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set snapshot [eco_snapshot]

# Undo the base's buffering of the memory-side outputs
# In the base each output runs from its register through placement buffers
# and an inverter laid out towards the east pin. With the pin on the north
# edge, the pins stage moves only the port buffer, so the path ran east to
# the old pin site and back (top-eco-rev-3: mem_req_addr[7] went 316 um east
# and 316 um back, -312 ps at SS after routing). Each output's chain of
# single-load buffers and inverters between its driver and its port buffer
# is taken apart: the base's placement buffers (place*) are removed, and an
# inverter moves onto its driver's site, so that the repair below buffers
# the straight path to the new pin. Cells of other names stay where they are.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc chain_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set chain_removed {}
set chain_moved {}
set chain_kept {}
foreach bterm [$block getBTerms] {
  if {![string match mem_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [chain_driver [$bterm getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set net [chain_input [$driver getInst]]
  set inverters {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} $master]} {
      break
    }
    if {[string match INV* $master]} {
      lappend inverters $inst
    } elseif {[string match place* [$inst getName]]} {
      lappend chain_removed [$inst getName]
    } else {
      lappend chain_kept [$inst getName]
    }
    set net [chain_input $inst]
  }
  # The chain's driver: a register or a gate with other loads
  set origin [expr {$net eq "NULL" ? "NULL" : [chain_driver $net]}]
  if {$origin ne "NULL"} {
    lassign [[$origin getInst] getLocation] x y
    foreach inst $inverters {
      $inst setLocation $x $y
      lappend chain_moved [$inst getName]
    }
  }
}
puts "Memory-side outputs: [llength $chain_removed] placement buffers removed, [llength $chain_moved] inverters moved to their drivers, [llength $chain_kept] buffers of other names kept"
if {[llength $chain_kept]} {
  puts "Memory-side outputs: kept [lrange $chain_kept 0 19]"
}
if {[llength $chain_removed]} {
  remove_buffers {*}$chain_removed
}

# Parasitics of the repair
# The repair reads placement estimates. Under an extracted SPEF, the nets
# that the repair makes carry no parasitics at all (EST-0027), so the long
# new nets to the north pins looked free: top-eco-rev-3's repair read +12.1
# ps of setup on such a SPEF and its routed result -312 ps. The extracted
# parasitics (TOP_ECO_PARASITICS=spef) are still readable, to compare.
# The kit has one set of extraction rules, so every corner reads the same
# file.
switch $::env(TOP_ECO_PARASITICS) {
  spef {
    foreach corner {slow typical fast} {
      read_spef -corner $corner $::env(TOP_ECO_SPEF)
    }
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    error "repair.tcl: TOP_ECO_PARASITICS must be spef or placement"
  }
}

# Read the constraints with the built tree
# They are read once, in func with scan_en left free as in the base flow, so
# that hold repair also sees the shift paths. Two modes with port budgets
# against a reference pin crashed this OpenSTA in one session.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(TOP_ECO_SDC)
eco_report before
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -digits 1

source flow/top/route_layers.tcl

# Take out the fill
eco_remove_fill

# Hold the clock network
# Every clock net, and every cell whose signal pins are all on clock nets, is
# marked do-not-touch, so that no repair buffers, resizes or moves them. Clock
# gates and the test clock mux also take data nets, where a do-not-touch pin
# stops the repair, so they are kept out of sizing by their masters and
# checked after it. The sequential cells are kept out of sizing too, because
# a register of another size would load its leaf net differently.
set clock_nets [sta::find_all_clk_nets]
set on_clock [dict create]
foreach net $clock_nets {
  dict set on_clock $net 1
}
set clock_cells {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set held_nets {}
foreach net $clock_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst $clock_cells {
  set data_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $on_clock $net]} {
      incr data_pins
    }
  }
  if {$data_pins == 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set_dont_use [get_lib_cells {*/DFF* */SDF* */DHL* */DLL* */ICG*}]
eco_dont_use
set clock_before [dict create]
foreach inst $clock_cells {
  dict set clock_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
puts "Clock network: [llength $clock_nets] nets and [llength $clock_cells] driving cells, [llength $held_cells] of them held"

# Repair slew, setup and hold
# Placement estimates are made again here, after the fill is gone and the
# routing layers are set, since the resizer otherwise stops with EST-0104.
if {$::env(TOP_ECO_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}
# Pin swaps, cloning and buffer removal are left out, because they change a
# net's pins without touching a cell on it.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# Hold is repaired here only on extracted parasitics. On placement estimates
# the clock nets lose their extracted delays, and top-eco-rev-4's first try
# found 3,065 hold endpoints that the routed base does not have. The two
# fast-corner hold sessions after this one repair hold on the extraction.
if {$::env(TOP_ECO_PARASITICS) ne "placement"} {
  repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
eco_report repaired
foreach corner {slow typical fast} {
  puts "ECO repaired, $corner corner:"
  report_checks -path_delay max -corner $corner -format end -digits 1
  report_checks -path_delay min -corner $corner -format end -digits 1
}

# Release the clock network
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Place the new cells
# Every unchanged cell is locked, so only new and resized cells move.
eco_legalize $snapshot
if {$routed} {
  filler_placement $::env(FILL_CELLS)
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Count the changes
lassign $snapshot nets_before cells_before
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "ECO repair: $added cells added, $resized resized, [llength $moved] moved"
set file [open $::eco_folder/repair_moved_cells.txt w]
puts $file [join [lsort $moved] "\n"]
close $file

# Check the clock network
set changed {}
foreach inst $clock_cells {
  if {[dict get $clock_before [$inst getName]] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
    lappend changed [$inst getName]
  }
}
if {[llength $changed]} {
  error "repair.tcl: [llength $changed] clock cells changed, such as [lrange $changed 0 4]"
}
puts "Clock network: every driving cell keeps its master and place"

# Route the changed nets globally
# The whole top is routed globally with the old guides kept for the routed
# nets. An incremental route of the moved bus took over 40 minutes and saw
# none of the other nets' demand.
eco_unroute_changed $snapshot
if {$routed} {
  set kept [eco_keep_guides]
}
global_route -congestion_iterations 10 -congestion_report_file $::eco_folder/repair_congestion.rpt -allow_congestion -verbose
if {$routed} {
  eco_restore_guides $kept
}
write_db $::env(TOP_ECO_OUTPUT)
puts "ECO repair: $::env(TOP_ECO_OUTPUT) written"
