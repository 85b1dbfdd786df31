# Spine rows and scan flops

source flow/top/spine.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows_bottom [expr {$spine_bottom + $::env(MACRO_ROWS_HALO_Y)}]
set rows_top [expr {$spine_top - $::env(MACRO_ROWS_HALO_Y)}]

# Remove rows outside the spine
# The slices cover both rows of the outline, and the channels between them
# stay free of cells, so every top cell is placed in the spine.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom < $rows_bottom || $top > $rows_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Spine rows: [llength [$block getRows]] kept, $removed removed, from y $rows_bottom to $rows_top um"

# Swap flops for scan flops
source $::env(SCAN_SWAP_TCL)
