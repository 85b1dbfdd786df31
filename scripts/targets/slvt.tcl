# SLVT share

source [file dirname [info script]]/common.tcl
set target slvt
set limit_pct 28.0
set slice_copies 8

# Count cells by threshold voltage
# Taps, fill and decap are left out, and a cell whose name gives no
# threshold voltage stops the count.
proc count_cells {target block} {
  set counts [dict create cells 0 slvt 0 area 0.0 slvt_area 0.0 slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "ahc_slice"} {
        dict incr counts slices
      }
      continue
    }
    if {[is_filler $master] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
      cannot_measure $target "no threshold voltage in the cell name [$master getName]"
    }
    set area [expr {[to_um $block [$master getWidth]] * [to_um $block [$master getHeight]]}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {$flavor eq "SL"} {
      dict incr counts slvt
      dict set counts slvt_area [expr {[dict get $counts slvt_area] + $area}]
    }
  }
  if {[dict get $counts cells] == 0} {
    cannot_measure $target "no standard cells in [$block getName]"
  }
  return $counts
}

proc share {counts} {
  return [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
}

proc area_share {counts} {
  return [expr {100.0 * [dict get $counts slvt_area] / [dict get $counts area]}]
}

# Count each level in a database of its own
set slice [count_cells $target [open_database $target [input_file $target TARGET_SLICE_ODB]]]
set top [count_cells $target [open_database $target [input_file $target TARGET_TOP_ODB]]]
if {[dict get $top slices] != $slice_copies} {
  cannot_measure $target "the top holds [dict get $top slices] slices, not $slice_copies"
}

# Whole block: eight slices and the top's own cells
set block_counts [dict create]
foreach key {cells slvt area slvt_area} {
  dict set block_counts $key [expr {$slice_copies * [dict get $slice $key] + [dict get $top $key]}]
}

# Judge the cell count at each level and overall
# The requirements count cells, so the area share is shown only beside it.
set ok 1
set summary {}
foreach {level counts} [list slice $slice top $top block $block_counts] {
  set pct [share $counts]
  set met [expr {$pct <= $limit_pct}]
  set ok [expr {$ok && $met}]
  puts [format "%-6s %7d of %7d cells SLVT, %.1f%% (limit %.0f%%) %s, area share %.1f%%" $level \
    [dict get $counts slvt] [dict get $counts cells] $pct $limit_pct [expr {$met ? "met" : "MISSED"}] [area_share $counts]]
  lappend summary [format "%s %.1f%%" $level $pct]
}
finish $target $ok "[join $summary {, }] of cells against $limit_pct%"
