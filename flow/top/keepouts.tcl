# Routing keep-outs

source flow/top/spine.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Block M6 over every slice
# The top's copy of the slice abstract leaves out the M6 obstructions,
# because the global router copies a block's highest obstruction layer onto
# the top routing layer and would close M7 over every slice. The keep-outs
# here stand in for them, and the power grid's vias onto the slices' straps
# are already in place.
set m6 [[ord::get_db_tech] findLayer M6]
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ahc_slice"} {
    continue
  }
  set box [$inst getBBox]
  set keepout [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $keepout setExceptPGNetsObstruction
  incr slice_count
}
puts "Keep-out: M6 over $slice_count slices"

# Keep M7 over the north slices of columns 2 and 3 free of signal routes
# The memory-side bus of the ECO revision drops from the north edge onto its
# registers through this area.
set left [expr {round(($core_left + 2 * $column_pitch) * $dbu)}]
set bottom [expr {round($north_row * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]
set keepout [odb::dbObstruction_create $block $m7 $left $bottom [$die xMax] [$die yMax]]
$keepout setExceptPGNetsObstruction
puts [format "Keep-out: M7 from %.3f %.3f to %.3f %.3f um" [expr {$left / double($dbu)}] \
  $north_row [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
