# Placed timing and size report

set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_6_place_repair_timing"}]
set mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "func"}]
set reports $::env(TOP_REPORTS)

# Read the slow corner and the placed database
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(TOP_SLICE_LIB)
read_db $::env(TOP_RESULTS)/$stage.odb

# Read the mode's constraints with scan_en held, as sign-off reads them
set ::env(SCAN_ENABLE_FREE) 0
set SIGNOFF_MODE $mode
source constraints/ahc_cluster.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack
puts "Placed timing of $stage in $mode at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay min -digits 1

# Count cells and area by kind and threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 area 0.0 flops 0 scan_flops 0 clock_gates 0 buffers 0 physical 0 macros 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[regexp {^SDF} $name]} { dict incr counts scan_flops }
  if {[regexp {^ICG} $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavor
  dict incr counts $flavor
}
set cells [dict get $counts cells]
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "Cells: %d standard cells, %d flops (%d scan), %d clock gates, %d buffers, %d taps and end caps, %d slices" \
  $cells [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates] [dict get $counts buffers] \
  [dict get $counts physical] [dict get $counts macros]]
puts [format "Area: %.0f um2 of standard cells in %.0f um2 of spine rows, %.1f%% utilization" \
  [dict get $counts area] $rows_area [expr {100.0 * [dict get $counts area] / $rows_area}]]
puts [format "Threshold voltage: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]

# Write the placement boxes for the picture, in um
# The GUI draws no standard cell at this outline, so the picture is drawn
# from these boxes instead.
set boxes [open $reports/placement_$stage.txt w]
set die [$block getDieArea]
puts $boxes "die [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    switch -regexp -- $name {
      {^(FILLER|DECAP)} { continue }
      {^TAPCELL} { set kind tap }
      {^(SDF|DFF)} { set kind flop }
      {^ICG} { set kind gate }
      {^(BUF|INV|HB|CKINV)} { set kind buffer }
      default { set kind logic }
    }
  }
  set box [$inst getBBox]
  puts $boxes "$kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
close $boxes
puts "Placement boxes: $reports/placement_$stage.txt"
