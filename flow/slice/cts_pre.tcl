# Slice clock tree preparation

# Estimate clock wires on M5, as the tree is routed there. The platform's
# clock estimate (51 ohm/um) is near M1's, which overstates insertion.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree. The tree builder would give the
# macros a tree of their own and clock them well ahead of the flops, so they
# join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# List the gated clock nets, which the tree builder takes from the root
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      utl::error FLW 941 "Gated clock net [$net getName] is dont_touch and would get no tree."
    }
    incr gated
  }
}
puts "Clock tree: $gated gated clock nets"

# Build the tree here, and leave the flow's call of the tree builder empty
# The tree builder would take every buffer of this tree for a clock gate
# and build a tree of its own behind it.
source flow/slice/clock_tree.tcl
rename clock_tree_synthesis {}
proc clock_tree_synthesis {args} {
  puts "Clock tree: built by flow/slice/clock_tree.tcl"
}
