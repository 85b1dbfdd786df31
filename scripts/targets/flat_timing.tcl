# Flat timing across the hierarchy

source [file dirname [info script]]/common.tcl
set corner [setting flat_timing TARGET_CORNER]
set mode [setting flat_timing TARGET_MODE]
set target "flat_timing $mode $corner"

# Setup is judged at the slow corner, hold at the slow and fast corners
switch $corner {
  slow { set checks {setup hold} }
  fast { set checks {hold} }
  default { cannot_measure $target "no check is judged at the $corner corner" }
}
if {$mode ni {func shift}} {
  cannot_measure $target "unknown mode $mode"
}

# Load the block flat with the mode's constraints and derates
load_flat_design $target $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(TARGET_SDC)] && $::env(TARGET_SDC) ne "" ? $::env(TARGET_SDC) : "constraints/ahc_cluster.sdc"}]
puts "Constraints: $sdc in $mode"
read_sdc $sdc
set_units -time ps

# Judge each check by its worst slack
set ok 1
set summary {}
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  set failing [sta::endpoint_violation_count $delay]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    cannot_measure $target "no $check slack, so no path is timed"
  }
  set met [expr {$worst >= 0.0}]
  set ok [expr {$ok && $met}]
  puts [format "%s: worst slack %.1f ps, total %.1f ps, %d failing endpoints %s" \
    $check $worst $total $failing [expr {$met ? "met" : "MISSED"}]]
  report_checks -path_delay $delay -format full_clock_expanded -digits 1
  lappend summary [format "%s %.1f ps" $check $worst]
}
finish $target $ok "worst slack: [join $summary {, }]"
