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

# Hang each macro clock pin on a leaf buffer of its own
# The macros' clock pins load a shared leaf enough to make it the latest in
# the slice (slice-9 tree, the record file's read clock 4 ps after the last
# flop), so each macro gets its own buffer beside its pin, fed from the same
# net as the nearest leaf buffer.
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

# Balance the branches below the clock gates and their stand-in buffers
# Gated branches come out about 30 ps later than free ones, because a clock
# gate is slower than the buffer in its place, so every branch whose mean
# arrival lies more than one buffer delay ahead of the late branches gets a
# buffer in front of it, in rounds, until none is early. The late branches'
# mean is the tenth latest branch mean before any buffer is added.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement
set branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input CLK
    set output GCLK
  } elseif {[string match clkbuf_stand_in_* [$inst getName]]} {
    set input A
    set output Y
  } else {
    continue
  }
  set sinks [tree_sinks [[$inst findITerm $output] getNet]]
  if {[llength $sinks] > 0} {
    lappend branches [list $inst $input $sinks]
  }
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set step 20.0
set inserted 0
set means [lsort -real [lmap entry $branches {mean_arrival [lindex $entry 2]}]]
set target [lindex $means [expr {int(0.9 * [llength $means])}]]
for {set round 0} {$round < 8} {incr round} {
  set early 0
  foreach entry $branches {
    lassign $entry inst input sinks
    if {[mean_arrival $sinks] < $target - $step} {
      set iterm [$inst findITerm $input]
      set parent [$iterm getNet]
      set buffer [odb::dbInst_create $block $delay_master clock_balance_$inserted]
      set net [odb::dbNet_create $block clock_balance_net_$inserted]
      $net setSigType CLOCK
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      incr early
    }
  }
  puts [format "Clock tree: balance round %d, late branches at %.1f ps, %d branches delayed" $round $target $early]
  if {$early == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}
puts "Clock tree: $inserted balance buffers"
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
