# Slice placed report

set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
set database $results/3_place.odb
if {[info exists ::env(SLICE_ODB)]} {
  set database $::env(SLICE_ODB)
}
file mkdir $reports

# Load the placed slice at the slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
puts "Reading $database"
read_db $database
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count cells by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create flops 0 clock_gates 0 buffers 0 taps 0 logic 0 macros 0]
set slvt 0
set std_cells 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr std_cells
  set std_area [expr {$std_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  switch -regexp -- $name {
    {^TAPCELL} { dict incr counts taps }
    {^(SDF|DFF)} { dict incr counts flops }
    {^ICG} { dict incr counts clock_gates }
    {^(BUF|INV|HB|CKINV)} { dict incr counts buffers }
    default { dict incr counts logic }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]

# Utilization
puts "\n== Cells and area"
dict for {kind count} $counts {
  puts [format "%-28s %8d" $kind $count]
}
puts [format "%-28s %8d" "standard cells" $std_cells]
puts [format "%-28s %8d (%.1f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $std_cells}]]
puts [format "%-28s %10.1f um2" "standard-cell area" $std_area]
puts [format "%-28s %10.1f um2" "macro area" $macro_area]
puts [format "%-28s %10.1f um2 (%.3f x %.3f um)" "core area" $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "%-28s %10.1f %%" "utilization (core less macros)" [expr {100.0 * $std_area / $free_area}]]
puts [format "%-28s %10.1f %%" "utilization (signoff, macros in)" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]

# Timing at the slow corner
puts "\n== Setup at the slow corner, placement parasitics, ideal clock"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "\n== Hold at the slow corner, ideal clock"
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1

# Endpoints that miss setup, and design rules
puts "\n== Violations"
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
puts "hold endpoints failing: [sta::endpoint_violation_count min]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the boxes of the placement for the picture, in um
set boxes [open $reports/placed_boxes.txt w]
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
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 0.5}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
  }
}
close $boxes
