# Core clock trunk

source flow/top/spine.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Estimate clock wires on M5, where the trees below the taps are routed
set_wire_rc -clock -layer M5

# Trunk settings
# The trunk runs from the pin at the south-west corner to the branch point
# midway between the middle columns' taps, branches east and west to the
# half-spine centres, and from each of those to the taps of two columns.
# Every tap stands under its column's slice clock pins, and every tap is the
# same length of trunk from the branch point.
# The flow sources this file inside a procedure, so the settings that the
# procedures below share are global.
set ::trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set ::trunk_step $::env(TOP_TRUNK_STEP)
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set slice_clock [[$spine_slice findMTerm core_clk] getBBox]
set clock_offset [expr {([$slice_clock xMin] + [$slice_clock xMax]) / 2.0 / $dbu}]
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend tap_x [expr {$core_left + $column * $column_pitch + $clock_offset}]
}
# The branch point stands midway between the middle columns' taps, not at
# the core's centre: the slice clock pin sits west of the slice's middle, so
# at the core's centre the west half ran 11.3 um longer than the east half,
# and the trunk comes from the west, so every path also gains the 5.6 um.
set centre_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2.0}]
set half_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}] [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]]

# Keep the trunk on minimum-width wires with wide spacing
# The kit's extraction rules hold one width per layer, so a wider trunk wire
# extracts to the same resistance and capacitance and gains nothing at
# sign-off, while twice the width broke the deck's M4.W.3 and M6.W.3 and left
# non-rectangular bends on M5. At TOP_TRUNK_SPACING times the minimum spacing
# the rules give M4 to M7 no coupling to a neighbour, which halves the
# capacitance. The rule also names M1 to M3 at their own width and spacing,
# because the parasitics estimate after global routing crashes on a pin
# segment of a net whose rule leaves out the pin's layer.
# The horizontal runs must stay on M6 and the vertical runs on M7, which
# flow/top/trunk_guides.tcl holds them to after global routing. On M4 and
# M5 the same chain reaches the slice clock pins about 65 ps later.
# M4 and M5 keep the minimum spacing, because the trunk meets the slice
# clock pins there between used pin sites 0.096 um apart, and the global
# router of top-early-1 dropped the wide rule on a net to those pins.
set ::trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing_scale [expr {$layer_name in {M6 M7} ? $::env(TOP_TRUNK_SPACING) : 1}]
  set rule [odb::dbTechLayerRule_create $::trunk_rule $layer]
  $rule setWidth [$layer getWidth]
  $rule setSpacing [expr {$spacing_scale * [$layer getSpacing]}]
}

# Collect the clock sinks before the trunk is built
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Drop buffers along a Manhattan path, every trunk_step and at its end
# The path runs first in x, then in y. Returns the net that the last buffer
# drives. Without the end buffer, the net runs on to the end point, where
# each branch starts with a buffer of its own.
proc add_buffer {name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $output setNonDefaultRule $::trunk_rule
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $output
}
proc run_trunk {name input from to {end_buffer 1}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $input
  set last [expr {$end_buffer ? $count : $count - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    set along [expr {$length * $index / double($count)}]
    set run_x [expr {min($along, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 >= $x0 ? $run_x : -$run_x)}]
    set run_y [expr {$along - $run_x}]
    set y [expr {$y0 + ($y1 >= $y0 ? $run_y : -$run_y)}]
    set net [add_buffer ${name}_$index $net $x $y]
  }
  puts [format "Clock trunk: %s, %d buffers over %.1f um in %d pieces" $name $last $length $count]
  return $net
}

# Find the middle of the gap between M8 straps nearest to a height
# Under an M8 strap the grid's M5 to M8 via stacks leave M6 pads every
# 5.4 um. A trunk run there climbed under each pad through M5 and M4 (98 and
# 122 vias on the two half nets of release-5), and the strap above added
# capacitance, so the horizontal runs keep to the wide gaps between straps.
proc strap_gap {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMin] <= $middle_x && [$box xMax] >= $middle_x} {
          lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  set best {}
  set previous_top {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap bottom top
    if {$previous_top ne "" && $bottom - $previous_top >= 3.0} {
      set gap_middle [expr {($bottom + $previous_top) / 2.0}]
      if {$best eq "" || abs($gap_middle - $target) < abs($best - $target)} {
        set best $gap_middle
      }
    }
    set previous_top $top
  }
  if {$best eq ""} {
    error "clock_trunk.tcl: no gap of 3 um between M8 straps"
  }
  return $best
}

# Build the trunk from the pin to the taps
# Each tap has a second buffer beside it that drives the column's two slice
# clock pins directly, outside the tree builder. The slices' own trees then
# bring their registers to about the latency of the top's registers, which
# sit one tree below the tap, most of them behind a clock gate.
# Buffers are placed by their lower edge, so each row is half a cell below
# the gap's middle.
set half_row 0.135
set entry_y [expr {[strap_gap [expr {$spine_bottom + 8.0}]] - $half_row}]
set trunk_y [expr {[strap_gap $spine_middle] - $half_row}]
puts [format "Clock trunk: runs at %.2f um and %.2f um, between M8 straps" $entry_y $trunk_y]
# Each branch point has one buffer for each branch, so that no repeater
# drives two runs. With one buffer driving both, the half nets of release-5
# reached the tap and slice buffers with up to 74.4 ps of slew.
set entry [list [expr {$core_left + 1.0}] $entry_y]
set centre_point [list $centre_x $trunk_y]
set root [add_buffer clock_trunk_root $clock_net {*}$entry]
set centre [run_trunk clock_trunk_centre $root $entry $centre_point 0]
set tap_nets {}
set slice_nets {}
foreach half {0 1} {
  set half_point [list [lindex $half_x $half] $trunk_y]
  set branch [add_buffer clock_trunk_half${half}_0 $centre {*}$centre_point]
  set half_net [run_trunk clock_trunk_half$half $branch $centre_point $half_point 0]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap_point [list [lindex $tap_x $column] $trunk_y]
    set column_net [add_buffer clock_trunk_column$column $half_net {*}$half_point]
    lappend tap_nets [run_trunk clock_trunk_tap$column $column_net $half_point $tap_point]
    lappend slice_nets [run_trunk clock_trunk_slices$column $column_net $half_point $tap_point]
  }
}

# Move each sink to the tap of its column, the slices to their own buffer
set moved {0 0 0 0}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {int(floor(($x / double($dbu) - $core_left + $channel_width / 2.0) / $column_pitch))}]
  set column [expr {max(0, min(3, $column))}]
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq "ahc_slice"} {
    $iterm connect [lindex $slice_nets $column]
  } else {
    $iterm connect [lindex $tap_nets $column]
  }
  lset moved $column [expr {[lindex $moved $column] + 1}]
}
puts "Clock trunk: sinks by column $moved"

# Keep the tree builder's clock-net repair off the trunk, whose wires it
# judges by the estimate on M5 rather than the trunk's spaced M6 and M7
set held 0
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] && $net ni $tap_nets} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "Clock trunk: $held trunk nets held from repair"

# Hand the taps and every gated or muxed clock net to the tree builder
# The tree builder leaves a net behind a clock gate without a tree unless it
# is listed.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[$inst getName] eq "u_reg_clock_mux.u_mux"} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
puts "Clock trunk: [llength $tree_nets] nets for the tree builder"

# Pass the net names joined by spaces, because the tree builder splits the
# string itself and a Tcl list would brace the names that hold brackets
# The tree builder's clock-net repair is left off, because it also takes the
# trunk's nets and stops on their hold from repair.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "] {*}$::env(TOP_CTS_ARGS)]
