# Slice clock tree by level

# Load one corner, as the clock report does
set corner $::env(SLICE_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(SLICE_CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

proc net_box {net} {
  set box [$net getTermBBox]
  return [format "%.1fx%.1f" [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}]]
}

proc pin_arrival {inst iterm} {
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Walk the tree from the pin, level by level
set pending [list [list [[$block findBTerm core_clk] getNet] 0 {}]]
set sinks {}
set levels [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth chain
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set arrival [pin_arrival $inst $iterm]
      dict lappend levels $depth [list $arrival $master]
      set step [list [$inst getName] $master [format %.1f $arrival] $fanout [net_box $net]]
      lappend pending [list [$output getNet] [expr {$depth + 1}] [concat $chain [list $step]]]
    } elseif {[regexp {^(SDF|DFF)} $master] || [string match fake* $master]} {
      lappend sinks [list [pin_arrival $inst $iterm] $depth [$inst getName] $chain]
    }
  }
}

# Report each level, then the earliest and latest sinks' chains
puts "Clock levels at $corner: [llength $sinks] sinks"
foreach depth [lsort -integer [dict keys $levels]] {
  set entries [dict get $levels $depth]
  set arrivals [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set masters [dict create]
  foreach entry $entries {
    dict incr masters [lindex $entry 1]
  }
  puts [format "level %d: %d cells, input arrival %.1f to %.1f ps, %s" $depth [llength $entries] \
    [lindex $arrivals 0] [lindex $arrivals end] $masters]
}
set sinks [lsort -real -index 0 $sinks]
foreach which {0 end} {
  lassign [lindex $sinks $which] arrival depth name chain
  puts [format "sink %s at %.1f ps, depth %d (cell, master, input arrival, fanout of its input net, net box)" \
    $name $arrival $depth]
  foreach step $chain {
    puts "  $step"
  }
}
