# Routing keep-outs

source flow/top/spine.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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
