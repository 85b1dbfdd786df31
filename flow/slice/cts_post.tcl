# Slice clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the net at the root of a tree net: the first one upstream that no
# tree buffer drives (the clock port or a clock gate's output)
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
}

# Find the leaf clock nets: each is driven by a tree buffer and feeds flops
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[regexp {^BUF} [$master getName]]} {
        set driver [$iterm getInst]
      }
    } elseif {[string match SDF* [$master getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y [tree_root $net]]
  }
}

# Hang each macro clock pin on the nearest leaf
set leaf_reach [expr {10 * $dbu}]
set macro_buffers [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name old_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y root
    if {$root ne $old_net} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "Clock tree: no leaf of $old_net for $inst_name/$pin_name."
  }
  # Give a macro far from every leaf a buffer of its own beside its pin, fed
  # from the same net as the nearest leaf buffer, so that its clock arrives
  # with the leaves rather than after a long wire
  if {$best_distance > $leaf_reach} {
    if {![dict exists $macro_buffers $inst_name]} {
      set driver ""
      foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
          set driver [$leaf_iterm getInst]
        }
      }
      set parent [[$driver findITerm A] getNet]
      set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_macro_[llength [dict keys $macro_buffers]]"]
      set macro_net [odb::dbNet_create $block "clknet_macro_[llength [dict keys $macro_buffers]]"]
      $macro_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $macro_net
      $buffer setLocation [expr {round($pin_x) - [[$buffer getMaster] getWidth] - 2 * $dbu}] [expr {round($pin_y)}]
      $buffer setPlacementStatus PLACED
      global_connect
      dict set macro_buffers $inst_name $macro_net
    }
    set best [dict get $macro_buffers $inst_name]
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from the nearest leaf buffer" $inst_name $pin_name \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Swap the tree's buffers and inverters to SLVT; the flops and clock gates
# keep their threshold voltage
set swapped 0
set pending [list [[$block findBTerm core_clk] getNet]]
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
    if {[regexp {^(BUF|CKINV|INV)(.*)_ASAP7_75t_(L|R|SL)$} $name -> kind drive flavour]} {
      if {$flavour ne "SL"} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}${drive}_ASAP7_75t_SL]
        incr swapped
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match ICG* $name]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "Clock tree: $swapped clock buffers and inverters swapped to SLVT"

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
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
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

# Balance the gated branches against the register tree
# The tree builder clocks the 148 clock gates as one macro tree, and their
# arrivals spread over about 100 ps, so branches that come out early get
# buffers in front of their clock gate until their mean arrival is within
# one buffer delay of the register tree's.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement
set root_sinks [tree_sinks [[$block findBTerm core_clk] getNet]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] > 0} {
      lappend gates [list $inst $sinks]
    }
  }
}
set delay_cell BUFx2_ASAP7_75t_SL
set step 12.0
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set target [expr {[mean_arrival $root_sinks]}]
  set early 0
  foreach entry $gates {
    lassign $entry inst sinks
    set mean [expr {[mean_arrival $sinks]}]
    if {$mean < $target - $step} {
      set clock_pin [get_pins [$inst getName]/CLK]
      insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -net [get_nets -of_objects $clock_pin] \
        -buffer_name clock_balance_${inserted} -net_name clock_balance_net
      incr inserted
      incr early
    }
  }
  puts [format "Clock tree: balance round %d, register tree at %.1f ps, %d gated branches delayed" $round $target $early]
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock tree: $inserted balance buffers in front of clock gates"
detailed_placement

# Read the constraints again with the built tree, so port budgets count
# from the mean clock arrival, then repair setup and hold at both corners
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
