# Constraints before global routing

# Read the constraints again with the built tree, so that the repair after
# global routing works to the current transition limit and port budgets
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Start the M7 keep-out over the north-east slices above their pin row
# The slices' spine-side pins share their global-route cells with the
# slices' edge, where M7 is the only open layer. With the keep-out starting
# at the edge, the global route of the first routed top found no capacity at
# the clock pins of the north slices in columns 2 and 3 and did not converge.
# Raised by six rows, the keep-out still covers the slices above the pins.
source flow/top/spine.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set raised 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7" || [$box yMin] != round($north_row * $dbu)} {
    continue
  }
  set bounds [list [$box xMin] [expr {[$box yMin] + round(6 * 0.27 * $dbu)}] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
  set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] {*}$bounds]
  $keepout setExceptPGNetsObstruction
  incr raised
}
if {$raised != 1} {
  error "route_pre.tcl: found $raised M7 keep-outs on the north row"
}
puts [format "Keep-out: M7 over the north-east slices now starts at %.3f um" [expr {$north_row + 6 * 0.27}]]
