# Trial global route with the memory-side bus on the north edge

set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_6_place_repair_timing"}]
set reports $::env(TOP_REPORTS)

# Read the placed database
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(TOP_SLICE_LIB)
read_db $::env(TOP_RESULTS)/$stage.odb
source flow/top/spine.tcl
source flow/top/congestion_summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the M7 tracks clear of the slices' power straps
# The slices block M1 to M6, and M8 carries power only, so a net from a north
# pin can leave its M7 track only in the 2.16 um margin at the die edge. A
# pin in front of a strap therefore overflows over the whole slice height.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set clearance [expr {[$m7 getSpacing] + [$m7 getWidth] + $m7_step}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$shape yMax] > round($north_row * $dbu)} {
        lappend straps [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
      }
    }
  }
}
set north_start [expr {round(0.6 * $die_width * $dbu)}]
set north_end [expr {round(($die_width - 1.0) * $dbu)}]
set free_tracks {}
for {set index 0} {$index < $m7_count} {incr index} {
  set x [expr {$m7_origin + $index * $m7_step}]
  if {$x < $north_start || $x > $north_end} {
    continue
  }
  set clear 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $x
  }
}
puts [format "Pins: %d M7 strap shapes over the north slices, %d free M7 tracks on the eastern 40%%" \
  [llength $straps] [llength $free_tracks]]

# Move the memory-side pins to the eastern 40% of the north edge
# They keep their order from the east edge, south end first, which lands
# west end first on the north edge, spread evenly over the free tracks.
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match mem_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
  }
}
set ports [lsort -integer -index 0 $ports]
if {[llength $free_tracks] < [llength $ports]} {
  error "route_north.tcl: [llength $ports] pins need as many free M7 tracks, found [llength $free_tracks]"
}
set step [expr {double([llength $free_tracks]) / [llength $ports]}]
set position [expr {$step / 2.0}]
foreach entry $ports {
  set bterm [lindex $entry 1]
  set x [lindex $free_tracks [expr {int($position)}]]
  place_pin -pin_name [$bterm getName] -layer M7 -location [list [expr {$x / double($dbu)}] $die_height] \
    -pin_size {0.064 0.4} -force_to_die_boundary
  set position [expr {$position + $step}]
}
puts [format "Pins: %d memory-side pins on the north edge from %.2f to %.2f um on M7" [llength $ports] \
  [expr {[lindex $free_tracks 0] / double($dbu)}] [expr {[lindex $free_tracks end] / double($dbu)}]]

# Open the M7 keep-out over the north-east slices to the moved bus
set opened 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
puts "Keep-outs opened on M7: $opened"

# Move each port buffer under its pin, at the spine's north edge
# This is what the ECO does to the port buffers. The registers stay where
# the base placed them.
set moved 0
foreach entry $ports {
  set bterm [lindex $entry 1]
  set box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setLocation [$box xMin] [expr {round(($spine_top - 3.0) * $dbu)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "Port buffers moved under the north pins: $moved"
detailed_placement
check_placement

# Route globally with the base revision's layer adjustments
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M5
source flow/top/route_layers.tcl
global_route -congestion_iterations 10 -congestion_report_file $reports/congestion_north.rpt -allow_congestion -verbose

# Write the congestion map and summarize the spine
set ::env(TOP_PICTURE) congestion_north
gui::show "source flow/top/pictures.tcl" false
congestion_summary $reports/congestion_north.csv $spine_bottom $spine_top $die_width
