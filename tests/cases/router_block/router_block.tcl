# Global route over a block abstract

set platform $::env(FLOW_HOME)/platforms/asap7
set case_dir [file dirname [file normalize [info script]]]
set keepout_layers [expr {[info exists ::env(ROUTER_BLOCK_KEEPOUT)] ? $::env(ROUTER_BLOCK_KEEPOUT) : ""}]
set bus_width 16

# Read the kit, the block and the top
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ROUTER_BLOCK_LEF)
read_verilog $case_dir/router_top.v
link_design router_top

# Leave 2 um beside the block, as the top's core margin does
initialize_floorplan -die_area {0 0 44 100} -core_area {1.08 1.08 42.92 98.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Place the block in the middle and the bus buffers south of it
set macro [$block findInst u_block]
$macro setLocation [expr {round(2.016 * $dbu)}] [expr {round(30.24 * $dbu)}]
$macro setPlacementStatus FIRM
set box [$macro getBBox]
puts [format "Router block: %s at %.3f %.3f to %.3f %.3f um" [[$macro getMaster] getName] \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
for {set index 0} {$index < $bus_width} {incr index} {
  set x [expr {8.0 + $index * 1.536}]
  set buffer [$block findInst u_bus_$index]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round(10.8 * $dbu)}]
  $buffer setPlacementStatus PLACED
  place_pin -pin_name "bus_in\[$index\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
  place_pin -pin_name "bus_out\[$index\]" -layer M7 -location [list $x 100] -pin_size {0.064 0.4} -force_to_die_boundary
}
for {set index 0} {$index < 4} {incr index} {
  place_pin -pin_name "block_in\[$index\]" -layer M5 -location [list [expr {12.0 + $index * 2.016}] 0] \
    -pin_size {0.024 0.2} -force_to_die_boundary
}
detailed_placement
check_placement

# Block the keep-out layers over the block, as the top does over a slice
foreach layer_name $keepout_layers {
  set keepout [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $keepout setExceptPGNetsObstruction
  puts "Router block: keep-out on $layer_name over the block"
}

# Route globally on the top's layers
set_routing_layers -signal M2-M7
global_route -verbose -allow_congestion

# Sum capacity and usage over the gcells inside the block
# The router writes its blockages into the usage, so the free share is the
# capacity that is neither blocked nor taken by the bus.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL router block: the router left no gcell grid"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set inside_x {}
for {set index 0} {$index < [llength $grid_x] - 1} {incr index} {
  if {[lindex $grid_x $index] >= [$box xMin] && [lindex $grid_x $index+1] <= [$box xMax]} {
    lappend inside_x $index
  }
}
set inside_y {}
for {set index 0} {$index < [llength $grid_y] - 1} {incr index} {
  if {[lindex $grid_y $index] >= [$box yMin] && [lindex $grid_y $index+1] <= [$box yMax]} {
    lappend inside_y $index
  }
}
if {[llength $inside_x] == 0 || [llength $inside_y] == 0} {
  puts "FAIL router block: no gcell lies inside the block"
  exit 1
}
puts [format "Router block: %d x %d gcells inside the block" [llength $inside_x] [llength $inside_y]]
puts [format "%-6s %10s %16s %8s" Layer Capacity "Blocked or used" Free]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set capacity 0
  set usage 0
  foreach x $inside_x {
    foreach y $inside_y {
      set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
      set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
    }
  }
  set free($layer_name) [expr {$capacity > 0 ? 100.0 * ($capacity - $usage) / $capacity : 0.0}]
  puts [format "%-6s %10.0f %16.0f %7.1f%%" $layer_name $capacity $usage $free($layer_name)]
}

# Count the bus nets with an M7 guide over the middle of the block
set margin [expr {round(2.0 * $dbu)}]
set crossing 0
for {set index 0} {$index < $bus_width} {incr index} {
  foreach guide [[$block findNet "bus_out\[$index\]"] getGuides] {
    set guide_box [$guide getBox]
    if {[[$guide getLayer] getName] eq "M7" &&
        [$guide_box xMax] > [$box xMin] + $margin && [$guide_box xMin] < [$box xMax] - $margin &&
        [$guide_box yMax] > [$box yMin] + $margin && [$guide_box yMin] < [$box yMax] - $margin} {
      incr crossing
      break
    }
  }
}
puts "Router block: $crossing of $bus_width bus nets cross the block on M7"

# Require M7 open over the block, the whole bus on it and M6 closed
# The bus takes about 3% of M7 over the block. A layer that the router
# blocks in full or in half stays far below the 80% floor. M6 carries the
# block's own wires, so it must stay closed whatever the abstract leaves out.
set summary [format "M7 %.1f%% free over the block, %d of %d bus nets over it, M6 %.1f%% free" \
  $free(M7) $crossing $bus_width $free(M6)]
if {$free(M7) >= 80.0 && $crossing == $bus_width && $free(M6) < 1.0} {
  puts "PASS router block: $summary"
} else {
  puts "FAIL router block: $summary"
  exit 1
}
