# Slice macros and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Find the macros by master
set line_srams {}
set record_files {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend line_srams [$inst getName] }
    fakeregfile_128x64 { lappend record_files [$inst getName] }
  }
}
if {[llength $line_srams] != 2 || [llength $record_files] != 1} {
  utl::error FLW 911 "Expected two fakeram7_64x256 and one fakeregfile_128x64, found $line_srams and $record_files."
}
set line_srams [lsort $line_srams]

# Place the line SRAMs flush with the south corners. Their pins lie on the
# west edge of the master, so the west copy is mirrored to face the centre.
set sram_width [expr {double([[[$block findInst [lindex $line_srams 0]] getMaster] getWidth]) / $dbu}]
set west_sram [lindex $line_srams 0]
set east_sram [lindex $line_srams 1]
place_macro -macro_name $west_sram -location [list $core_left $core_bottom] -orientation MY -exact
place_macro -macro_name $east_sram -location [list [expr {$core_right - $sram_width}] $core_bottom] -orientation R0 -exact

# Place the record file on the east edge above the east SRAM, pins facing
# west. On the south edge it stood either across the band that the west
# SRAM's data buses cross or in front of the east SRAM's pins, and global
# routing overflowed there in both places.
set record_file [lindex $record_files 0]
set record_master [[$block findInst $record_file] getMaster]
set record_width [expr {double([$record_master getWidth]) / $dbu}]
set sram_height [expr {double([[[$block findInst $east_sram] getMaster] getHeight]) / $dbu}]
set record_gap 4.0
set record_left [expr {$core_right - $record_width}]
set record_bottom [expr {$core_bottom + $sram_height + $record_gap}]
# Keep its M4 pins on the M4 tracks (0.048 um pitch) as well as on the rows
# (0.27 um), so on a 2.16 um grid. Off that grid the router found no access
# to them.
set record_bottom [expr {ceil($record_bottom / 2.16) * 2.16}]
place_macro -macro_name $record_file -location [list $record_left $record_bottom] -orientation R0 -exact

# Report the macros. The tap step cuts the rows MACRO_ROWS_HALO_X and _Y
# around each macro, which keeps the pin edges clear for their M4 escapes.
foreach name [list $west_sram $east_sram $record_file] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Macro %s (%s) at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Remove the bottom and top rows
# Their outer rails would lie on the outline, half outside the die, where the
# grid reaches them only from the two end straps. The bottom row's taps and
# decaps were cut off from VSS (sign-off's grid and lvs checks, signoff-2),
# and on slice-10 the top row's VSS rail, fed from its ends only, dropped
# 3.2% under the port buffers (sign-off's ir check). The rows next to them
# keep their own taps in the n-wells that they share.
set edge_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    lappend edge_rows $row
  }
}
if {[llength $edge_rows] != 2} {
  utl::error FLW 912 "Expected one row on each of the core's bottom and top edges, found [llength $edge_rows]."
}
foreach row $edge_rows {
  odb::dbRow_destroy $row
}
puts "Removed the bottom and top rows; [llength [$block getRows]] rows remain"

# Swap every flop for its scan twin ahead of placement
source flow/common/scan_swap.tcl
