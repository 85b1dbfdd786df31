# Slice placement

source flow/top/spine.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ahc_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "slices.tcl: found [llength $slices] instances of ahc_slice, expected 8"
}

# Place each slice by its number
# Slice s drives scan_out bits 8s to 8s+7. It sits in column s % 4, whose
# write merge node joins slices s and s + 4, and in the south row for s < 4
# (R0, pins facing north) or the north row (MX, pins facing south).
foreach inst $slices {
  set scan_net [[$inst findITerm {scan_out[0]}] getNet]
  set number ""
  foreach bterm [$scan_net getBTerms] {
    regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit
    set number [expr {$bit / 8}]
  }
  if {$number eq ""} {
    error "slices.tcl: [$inst getName] drives no scan_out port"
  }
  set x [expr {$core_left + ($number % 4) * $column_pitch}]
  if {$number < 4} {
    set y $core_bottom
    set orientation R0
  } else {
    set y $north_row
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "Slice %d %s: %s at %.3f %.3f to %.3f %.3f" $number [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
