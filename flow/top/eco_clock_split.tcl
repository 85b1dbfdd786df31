# Clock nets split by a copy of their driver, and register clock nets
# routed again above M3

# The tree builder left a few nets of the tap-1 tree with their loads spread
# over 200 to 240 um, and the registers behind them saw up to 158 ps of clock
# slew at TT against 60. Each such net keeps its driver for the loads on the
# driver's side, and a copy of the driver, fed from the same net, takes the
# other half at their centre. Both halves stay at the same depth below the
# same parent, so the latency changes only by the shorter wires. The trunk's
# own nets are left as built.
#
# After a first round with a limit of 200 um, sign-off still read 26
# register clock pins over 60 ps at TT (worst 132.8 ps). They hang on nets of
# 6 to 14 registers whose loads span 60 to 195 um, and whose wires the global
# route had put on M1 to M3 (94 um of M2 and M3 on the worst net at 101 ps):
# the nets that the flow's tree step made for the registers (the *_regs
# nets) got the signal layers there, not the clock layers from M5. This
# round splits at 150 um, and routes every register clock net with more
# than 10 um of guides on M2 or M3 again on M4 to M7.
source flow/common/eco.tcl
read_db $::env(TOP_SPLIT_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]
set limit [expr {150.0 * $dbu}]

# Find the nets whose loads span more than 150 um
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} {
    continue
  }
  set cells 1
  set xs {}
  set ys {}
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set cells 0
    }
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$cells && $span > $limit} {
    lappend leaves [list $net $driver $sinks]
    puts [format "Clock split: %s, %d loads over %.1f um, driven by %s" [$net getName] [llength $sinks] \
      [expr {$span / double($dbu)}] [[$driver getInst] getName]]
  }
}
puts "Clock split: [llength $leaves] nets over 150 um"
if {[llength $leaves] == 0} {
  error "eco_clock_split.tcl: no clock net to split"
}

# Split each net along its longer side
eco_remove_fill
set index 0
foreach leaf $leaves {
  lassign $leaf net driver sinks
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend points [list $sink $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lrange $points 0 [expr {$half - 1}]]
  set high [lrange $points $half end]
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set middle [lindex $points $half $axis]
  set moved [expr {$driver_position < $middle ? $high : $low}]

  # Copy the driver to the centre of the far half
  set copy [odb::dbInst_create $block [$driver_inst getMaster] "clock_split_$index"]
  set copy_net [odb::dbNet_create $block "clock_split_${index}_net"]
  $copy_net setSigType CLOCK
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      set parent [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach point $moved {
    lassign $point sink x y
    $sink disconnect
    $sink connect $copy_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $moved]
  $copy setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $copy setPlacementStatus PLACED
  $copy setSourceType TIMING
  puts "Clock split: clock_split_$index takes $count of [llength $sinks] loads of [$net getName], fed by [$parent getName]"
  incr index
}

# Place the copies and fill the gaps again
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Take the wires off the register clock nets on M2 and M3
# A guide box on M2 or M3 longer than 5 um is routing, not pin access.
set low_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set low 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M2 M3}} {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      if {$length > 5.0} {
        set low [expr {$low + $length}]
      }
    }
  }
  if {$low > 10.0} {
    odb::dbWire_destroy [$net getWire]
    incr low_nets
  }
}
puts "Clock split: $low_nets clock nets with guides on M2 and M3 taken up"

# Route the changed and the taken-up nets globally on M4 to M7
# Every unrouted net here is a clock net, so the signal layers are set to
# the same range, whether or not the router counts the net as a clock. The
# routed nets keep their guides.
source flow/top/route_layers.tcl
set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
eco_unroute_changed $snapshot
set unrouted_signals 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] eq "NULL" \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted_signals
    puts "Clock split: signal net [$net getName] unrouted"
  }
}
if {$unrouted_signals} {
  error "eco_clock_split.tcl: $unrouted_signals signal nets without wires before the clock route"
}
set kept [eco_keep_guides]
global_route -allow_congestion
eco_restore_guides $kept

# Check the new guides
set unguided 0
set still_low 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]] || [dict exists $kept [$net getName]]} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M2 M3}} {
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) / double($dbu) > 5.0} {
        incr still_low
        break
      }
    }
  }
}
puts "Clock split: $still_low routed-again clock nets still with guides over 5 um on M2 or M3"
if {$unguided} {
  error "eco_clock_split.tcl: $unguided clock nets without a global route"
}
write_db $::env(TOP_SPLIT_OUTPUT)
puts "Clock split: $::env(TOP_SPLIT_OUTPUT) written"
