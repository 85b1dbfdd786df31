# Supply connections of late cells

# Connect the trunk and repair cells
# They were added after the grid's last global_connect, so their supply pins
# were on no net. The rows' rails already join them, so no wire changes.
# global_connect skips cells marked do-not-touch, as the trunk's are, so the
# mark is lifted around it.
read_db $::env(TOP_CONNECT_ODB)
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Count the supply pins left on no net
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "connect.tcl: $open supply pins on no net"
}
write_db $::env(TOP_CONNECT_ODB)
puts "Supplies connected in $::env(TOP_CONNECT_ODB), [llength $held] do-not-touch cells among them"
