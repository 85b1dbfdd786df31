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
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name \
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
