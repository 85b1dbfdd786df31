# Netlist of a routed database for flat timing

read_db $::env(NETLIST_INPUT)

# Leave out taps, fillers and decaps, which have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
puts "Netlist: $::env(NETLIST_OUTPUT) written without [llength $physical] physical-only masters"
