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

# Read the constraints again with the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Sort the core registers by the kind of branch that clocks them
# The tree builder splits each tap into a tree of clock gates and a tree of
# ungated registers and balances neither against the other.
proc clock_branch {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[string match *_net_regs [$net getName]]} {
      return ungated
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return other
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return other
    }
    set net [[$driver findITerm A] getNet]
  }
  return other
}
set branches [dict create gated {} ungated {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    if {$branch ne "other"} {
      dict lappend branches $branch "[$inst getName]/CLK"
    }
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay the ungated registers to the mean of the gated ones
# One buffer at a time goes onto the root of every tap's register tree
# until the two means are closer than half a stage.
set register_roots {}
foreach net [$block getNets] {
  if {[string match clock_trunk_tap*_net_regs [$net getName]]} {
    lappend register_roots [$net getName]
  }
}
set stages 0
while {$stages < $::env(TOP_REGISTER_DELAY_LIMIT)} {
  set gated [mean_arrival [dict get $branches gated]]
  set ungated [mean_arrival [dict get $branches ungated]]
  puts [format "Clock tree: gated registers at %.1f ps, ungated at %.1f ps, %d stages" $gated $ungated $stages]
  if {$gated - $ungated < $::env(TOP_REGISTER_DELAY_STEP) / 2.0} {
    break
  }
  foreach name $register_roots {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [[$iterm getInst] getLocation]
      }
    }
    regexp {tap(\d+)} $name -> column
    insert_buffer -net $name -buffer_cell $::env(TOP_REGISTER_DELAY_BUFFER) \
      -buffer_name clock_register_delay${column}_$stages -net_name clock_register_delay${column}_${stages}_net \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  }
  incr stages
  estimate_parasitics -placement
}
puts "Clock tree: $stages delay stages at the root of each register tree"

# Repair setup and hold at both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
