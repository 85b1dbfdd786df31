# Top cells to move to SLVT on the flat setup paths
#
# Loads both levels flat at one corner and mode, as flat_timing.tcl does,
# and lists every top-level logic cell on a setup path whose flat slack is
# below the margin, where the cell is LVT or RVT and the kit has an SLVT
# cell of the same function and size. The list feeds flow/top/eco_vt_swap.tcl,
# which swaps the masters on the routed database: the SLVT twin has the same
# outline and pins, so no wire changes.
#
# Only cells between the launching register's output (or an input port) and
# the endpoint are taken, so no clock cell is ever listed, and slice cells
# are never listed, because the slice is frozen at the top.

source [file dirname [info script]]/common.tcl
set corner [setting flat_setup_cells TARGET_CORNER]
set mode [setting flat_setup_cells TARGET_MODE]
set margin [setting flat_setup_cells TARGET_SWAP_MARGIN_PS]
set output [setting flat_setup_cells TARGET_SWAP_LIST]
set target "flat_setup_cells $mode $corner"
set sdc [expr {[info exists ::env(TARGET_SDC)] && $::env(TARGET_SDC) ne "" ? $::env(TARGET_SDC) : "constraints/ahc_cluster.sdc"}]

load_flat_design $target $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_units -time ps

set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {![string is double -strict $worst] || abs($worst) > 1e9} {
  cannot_measure $target "no setup slack, so no path is timed"
}
puts [format "Flat setup worst slack %.1f ps; listing paths below %.1f ps" $worst $margin]

# Each endpoint's worst path below the margin
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set cells [dict create]
set path_count 0
foreach path_end $paths {
  incr path_count
  set slack [expr {[$path_end slack] * 1e12}]
  # The path's pins run from the endpoint back to the source of the launching
  # clock: the data path ends at the launching register's clock pin or at an
  # input port, and what lies behind it is the clock network.
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq "" || [get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set lib_cell [get_property [get_cells [get_full_name $inst]] ref_name]
    set inst_name [get_full_name $inst]
    # Top-level cells only: a slice cell has the slice instance in its path
    if {[string first / $inst_name] >= 0} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $lib_cell -> base vt]} {
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
      continue
    }
    set twin ${base}_ASAP7_75t_SL
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
      continue
    }
    if {![dict exists $cells $inst_name] || [dict get $cells $inst_name slack] > $slack} {
      dict set cells $inst_name [dict create from $lib_cell to $twin slack $slack]
    }
  }
}

set file [open $output w]
puts $file "# Top cells moved to SLVT for flat setup, written by scripts/targets/flat_setup_cells.tcl"
puts $file "# $mode mode, $corner corner, paths below $margin ps; worst flat setup slack [format %.1f $worst] ps"
puts $file "# top $::env(TARGET_TOP_NETLIST) with $::env(TARGET_TOP_SPEF), constraints $sdc"
puts $file "# instance from to worst_path_slack_ps"
foreach inst_name [lsort [dict keys $cells]] {
  set entry [dict get $cells $inst_name]
  puts $file [format "%s %s %s %.1f" $inst_name [dict get $entry from] [dict get $entry to] [dict get $entry slack]]
}
close $file
puts "Flat setup: $path_count paths below $margin ps, [dict size $cells] top cells listed in $output"
if {$path_count > 0 && [dict size $cells] == 0} {
  puts "FAIL $target: $path_count paths below the margin, but no top cell can move to SLVT"
  exit 1
}
puts "PASS $target: [dict size $cells] cells listed"
