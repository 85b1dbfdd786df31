# Top clock tree completion and repair

set block [ord::get_db_block]

# Swap the tree's buffers and inverters to SLVT
# The flops, clock gates and the test clock mux keep their threshold voltage.
set swapped 0
set pending [list [[$block findBTerm core_clk] getNet] [[$block findBTerm reg_clk] getNet]]
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set repeater [regexp {^(BUF|CKINV|INV)(.*)_ASAP7_75t_(L|R|SL)$} $name -> kind drive flavour]
    if {!$repeater && ![string match ICG* $name] && [$inst getName] ne "u_reg_clock_mux.u_mux"} {
      continue
    }
    if {$repeater && $flavour ne "SL" && ![$inst isDoNotTouch]} {
      $inst swapMaster [[ord::get_db] findMaster ${kind}${drive}_ASAP7_75t_SL]
      incr swapped
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "Clock tree: $swapped clock buffers and inverters swapped to SLVT"

# Read the constraints again with the built tree, without derates while
# the branches are balanced
set ::clock_tree_built 1
source $::env(TOP_SDC)
unset_timing_derate
estimate_parasitics -placement

# Return the register clock pins below a clock net, through tree buffers,
# without crossing a clock gate
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put a chain of delay buffers in front of a load pin
proc delay_pin {pin count} {
  for {set index 0} {$index < $count} {incr index} {
    set load [get_pins $pin]
    insert_buffer -buffer_cell $::env(TOP_BALANCE_BUFFER) -load_pins $load -net [get_nets -of_objects $load] \
      -buffer_name clock_balance_$::delay_count -net_name clock_balance_net
    incr ::delay_count
  }
}

# Remove a tree buffer that drives nothing, and the buffers above it that
# drove only it
proc remove_idle_buffer {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Hang a clock gate one level higher in the tree, if the level above is a
# tree buffer rather than the trunk, and its driver lies within 60 um
# Without the distance limit, eight rounds raised gates up to a tap net from
# 130 um away on a rebuilt top. That net then reached 344 ps of slew at SS,
# and the repeater that the sign-off ECO put on each such wire made the
# gates' registers 50 ps later than any slice register. A farther gate is
# fed from its tap instead.
# The buffers that the gate leaves idle are removed after the last round.
proc raise_gate {inst} {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  set parent_driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent_driver [$iterm getInst]
    }
  }
  if {$parent_driver eq ""} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$parent_driver getLocation] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) > 60.0 * $dbu} {
    return [feed_gate $inst]
  }
  $clock_pin disconnect
  $clock_pin connect $parent
  lappend ::idle_nets $net
  return 1
}

# Feed a far late clock gate from its tap by a buffer of its own
# The tree builder clusters clock gates by place, so a gate far from its
# column's others hangs at the end of a long leaf wire, up to 144 um and
# 95 ps late on one top. Raising it would put that wire on the net above.
# A BUFx12f beside the tap's driver, on the tap net, takes the wire instead,
# two or three levels higher than the leaf, and the rounds that follow delay
# the gate back to the target. A gate is fed once.
proc feed_gate {inst} {
  set block [ord::get_db_block]
  if {[dict exists $::fed_gates [$inst getName]]} {
    incr ::far_gates
    return 0
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      incr ::far_gates
      return 0
    }
    if {[$driver isDoNotTouch]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq [$clock_pin getNet]} {
    incr ::far_gates
    return 0
  }
  set name clock_feed_[dict size $::fed_gates]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  lassign [$driver getLocation] driver_x driver_y
  $feed setLocation $driver_x $driver_y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block ${name}_net]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  lappend ::idle_nets [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $feed_net
  dict set ::fed_gates [$inst getName] $name
  return 1
}

# Find the target latency of the top's registers
# A top register is clocked best at its slices' clock pin arrival plus the
# mean latency inside the slice, which the slice view gives as its clock
# tree path.
set slice_file [open $::env(TOP_SLICE_LIB)]
set slice_text [read $slice_file]
close $slice_file
regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $slice_text -> slice_min
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $slice_text -> slice_max
if {![info exists slice_min] || ![info exists slice_max]} {
  utl::error FLW 961 "Clock tree: no clock tree latency in $::env(TOP_SLICE_LIB)."
}
set slice_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ahc_slice"] -filter "name == core_clk"]
if {[llength $slice_pins] != 8} {
  utl::error FLW 962 "Clock tree: [llength $slice_pins] slice clock pins found, 8 expected."
}
set pin_sum 0.0
foreach pin $slice_pins {
  set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}]
}
set target [expr {$pin_sum / 8 + ($slice_min + $slice_max) / 2.0}]
puts [format "Clock tree: slice clock pins at %.1f ps on average, slice latency %.1f to %.1f ps, target %.1f ps" \
  [expr {$pin_sum / 8}] $slice_min $slice_max $target]

# Collect the branches: every clock gate and the register tree of each tap
# Delay goes in front of a branch's entry pin, the clock gate's clock input
# or the first buffer of the register tree.
set branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [tree_sinks $output]
    if {[llength $sinks] > 0} {
      lappend branches [list gate [$inst getName] "[$inst getName]/CLK" $sinks]
    }
  }
}
foreach net [$block getNets] {
  if {![string match clock_trunk_tap*_net_regs [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getInst]
    }
  }
  if {![regexp {^BUF} [[$root getMaster] getName]] || [$root isDoNotTouch]} {
    utl::error FLW 963 "Clock tree: [$net getName] is not driven by a tree buffer."
  }
  lappend branches [list registers [$net getName] "[$root getName]/A" [tree_sinks $net]]
}
puts "Clock tree: [llength $branches] branches to balance"

# Balance the branches against the target, in rounds
# The tree builder clocks the clock gates as one macro tree and builds each
# gated tree on its own, so whole branches come out early or late. An early
# branch gets delay buffers in front of its entry, its gap rounded to whole
# buffer delays. A late clock gate is hung one level higher in the tree,
# which also takes back a delay buffer of an earlier round. The gates are
# raised and the parasitics estimated before any delay goes in, because an
# insertion in the same pass as a raise stopped the estimator (EST-0104).
set ::delay_count 0
set ::idle_nets {}
set ::far_gates 0
set ::fed_gates [dict create]
set step $::env(TOP_BALANCE_STEP)
for {set round 0} {$round < 8} {incr round} {
  set gaps {}
  foreach branch $branches {
    lappend gaps [expr {$target - [mean_arrival [lindex $branch 3]]}]
  }
  set raised 0
  foreach branch $branches gap $gaps {
    lassign $branch kind name entry sinks
    if {$gap < -$step / 2.0 && $kind eq "gate"} {
      incr raised [raise_gate [$block findInst $name]]
    }
  }
  if {$raised > 0} {
    estimate_parasitics -placement
  }
  set delayed 0
  set buffers 0
  foreach branch $branches gap $gaps {
    lassign $branch kind name entry sinks
    if {$gap > $step / 2.0} {
      set count [expr {int($gap / $step + 0.5)}]
      delay_pin $entry $count
      incr delayed
      incr buffers $count
    }
  }
  puts [format "Clock tree: balance round %d, %d branches delayed by %d buffers, %d clock gates raised or fed, %d fed so far, %d late and far left as they are" \
    $round $delayed $buffers $raised [dict size $::fed_gates] $::far_gates]
  set ::far_gates 0
  if {$delayed == 0 && $raised == 0} {
    break
  }
  estimate_parasitics -placement
}

# Remove the buffers that the raised clock gates left idle
set removed 0
foreach name [lsort -unique [lmap net $::idle_nets {$net getName}]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_idle_buffer $net]
  }
}
puts "Clock tree: $removed idle buffers removed"
estimate_parasitics -placement

# Report the branches that stay off the target
set early 0
set late 0
set spread_low 1e9
set spread_high -1e9
foreach branch $branches {
  lassign $branch kind name entry sinks
  set mean [mean_arrival $sinks]
  set spread_low [expr {min($spread_low, $mean)}]
  set spread_high [expr {max($spread_high, $mean)}]
  if {abs($mean - $target) > $step / 2.0} {
    puts [format "Clock tree: %s branch %s, %d registers, at %.1f ps" $kind $name [llength $sinks] $mean]
    if {$mean < $target} {
      incr early
    } else {
      incr late
    }
  }
}
puts [format "Clock tree: %d delay buffers inserted, branch means from %.1f to %.1f ps, %d early and %d late by over %.0f ps" \
  $::delay_count $spread_low $spread_high $early $late [expr {$step / 2.0}]]

# Balance the register-port domain for shift
# In shift, test_mode selects core_clk for that domain through the test clock
# mux, so its registers are delayed to the target on the mux's core_clk
# input, which func does not use.
set_case_analysis 1 [get_ports test_mode]
set mux_sinks [tree_sinks [[[$block findInst u_reg_clock_mux.u_mux] findITerm Y] getNet]]
set mux_gap [expr {$target - [mean_arrival $mux_sinks]}]
if {$mux_gap > $step / 2.0} {
  delay_pin u_reg_clock_mux.u_mux/B1 [expr {int($mux_gap / $step + 0.5)}]
  estimate_parasitics -placement
}
puts [format "Clock tree: register-port domain in shift at %.1f ps, %d registers" [mean_arrival $mux_sinks] [llength $mux_sinks]]
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Keep the trunk's wire rule on the trunk's own nets
# A balance buffer in front of a tap's load copies the tap net's rule onto its
# new net. On the first routed top one such net in the spine kept the global
# route from converging until the router dropped its rule.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match clock_trunk_* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock tree: trunk wire rule taken off $cleared nets outside the trunk"

# Repair setup and hold at both corners
source $::env(TOP_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
