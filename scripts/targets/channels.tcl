# Channels between slices

source [file dirname [info script]]/common.tcl
set target channels
set limit_um 12.0

set block [open_database $target [input_file $target TARGET_TOP_ODB]]

# Find the slices and group them into rows
set rows [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ahc_slice"} {
    continue
  }
  if {![$inst isPlaced]} {
    cannot_measure $target "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  incr count
}
if {$count != 8 || [dict size $rows] != 2} {
  cannot_measure $target "$count slices in [dict size $rows] rows, not 8 in 2"
}

# Measure the gap between neighbours in each row
set widest 0.0
set ok 1
foreach bottom [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $bottom]]
  if {[llength $row] != 4} {
    cannot_measure $target "[llength $row] slices in the row at y = [to_um $block $bottom] um"
  }
  for {set index 1} {$index < 4} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] -> west_edge west_name
    lassign [lindex $row $index] east_edge -> east_name
    set width [to_um $block [expr {$east_edge - $west_edge}]]
    set met [expr {$width >= 0.0 && $width <= $limit_um}]
    set ok [expr {$ok && $met}]
    set widest [expr {max($widest, $width)}]
    puts [format "Row at y = %.3f um: %.3f um between %s and %s (limit %.0f um) %s" \
      [to_um $block $bottom] $width $west_name $east_name $limit_um [expr {$met ? "met" : "MISSED"}]]
  }
}
finish $target $ok [format "widest channel %.3f um against %.0f um" $widest $limit_um]
