# Hand-off netlist

source flow/handoff/libraries.tcl
read_db $::env(HANDOFF_ODB)

# Find the cells without a signal pin
# Fillers, decaps and taps have no logic function, so the netlist leaves
# them out, and it carries no supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Count what is left out
set left_out 0
set instances [[ord::get_db_block] getInsts]
foreach inst $instances {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}

# Write the netlist
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "Netlist: [expr {[llength $instances] - $left_out}] of [llength $instances] instances written to $::env(HANDOFF_NETLIST), $left_out physical-only left out"
