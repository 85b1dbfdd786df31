# Spine geometry

# Derive the slice columns and the spine from the core and the slice abstract
# Column 0 is flush with the core's west edge and column 3 with its east edge,
# the south row with its south edge and the north row with its north edge.
set spine_block [ord::get_db_block]
set spine_dbu [$spine_block getDbUnitsPerMicron]
set spine_core [$spine_block getCoreArea]
set spine_die [$spine_block getDieArea]
set spine_slice [[ord::get_db] findMaster ahc_slice]

set die_width [expr {[$spine_die xMax] / double($spine_dbu)}]
set die_height [expr {[$spine_die yMax] / double($spine_dbu)}]
set core_left [expr {[$spine_core xMin] / double($spine_dbu)}]
set core_right [expr {[$spine_core xMax] / double($spine_dbu)}]
set core_bottom [expr {[$spine_core yMin] / double($spine_dbu)}]
set core_top [expr {[$spine_core yMax] / double($spine_dbu)}]
set slice_width [expr {[$spine_slice getWidth] / double($spine_dbu)}]
set slice_height [expr {[$spine_slice getHeight] / double($spine_dbu)}]
set column_pitch [expr {($core_right - $core_left - $slice_width) / 3.0}]
set channel_width [expr {$column_pitch - $slice_width}]
set spine_bottom [expr {$core_bottom + $slice_height}]
set spine_top [expr {$core_top - $slice_height}]
set north_row $spine_top

if {$channel_width < 0 || $channel_width > 12.0} {
  error "spine.tcl: channels of $channel_width um between slices"
}
