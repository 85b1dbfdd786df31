# Slice utilization

source [file dirname [info script]]/common.tcl
set target utilization

# Target and band of the final slice
set target_pct 53.0
set band_pct 3.0
set lowest_pct [expr {$target_pct - $band_pct}]
set highest_pct [expr {$target_pct + $band_pct}]

set block [load_database $target [input_file $target TARGET_ODB]]

# Sum the areas
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um $block [$master getWidth]] * [to_um $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![is_filler $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[to_um $block [$core dx]] * [to_um $block [$core dy]]}]
puts [format "Core %.1f um2, %d macros %.1f um2, %d standard cells %.1f um2 (taps in, fill and decap out)" \
  $core_area $macros $macro_area $cells $cell_area]
if {$cells == 0 || $core_area <= $macro_area} {
  cannot_measure $target "$cells standard cells, core $core_area um2 against $macro_area um2 of macros"
}

# Utilization over the core less the macros
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization over the core less the macros: %.1f%% (target %.0f%%, %.0f%% to %.0f%%)" \
  $utilization $target_pct $lowest_pct $highest_pct]
puts [format "Utilization with the macros counted: %.1f%%" $with_macros]

# Read the signoff figure beside it
set beside ""
if {[info exists ::env(TARGET_SIGNOFF)] && $::env(TARGET_SIGNOFF) ne ""} {
  set report $::env(TARGET_SIGNOFF)/report.json
  if {![file isfile $report]} {
    cannot_measure $target "no signoff report at $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline {"utilisation_pct":\s*([-+0-9.eE]+)} $text]
  if {[llength $found] != 2} {
    cannot_measure $target "$report gives utilisation_pct [expr {[llength $found] / 2}] times, not once"
  }
  set signoff_pct [lindex $found 1]
  puts [format "Signoff's utilisation_pct (cells, taps and macros over the core): %.1f%%" $signoff_pct]
  set beside [format ", signoff %.1f%%" $signoff_pct]
}

# Judge the figure as printed, to one decimal
set shown [expr {round($utilization * 10.0) / 10.0}]
set within [expr {$shown >= $lowest_pct && $shown <= $highest_pct}]
finish $target $within [format "%.1f%% %s %.0f%% to %.0f%% (%.0f%% +/- %.0f)%s" $utilization \
  [expr {$within ? "within" : "outside"}] $lowest_pct $highest_pct $target_pct $band_pct $beside]
