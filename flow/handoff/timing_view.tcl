# Hand-off timing view at one corner

# Write each corner in a session of its own. With several corners loaded,
# the fast view takes the slow corner's clock-to-output, which hides hold
# misses in the parent.
source flow/handoff/libraries.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
namespace eval handoff {}
set handoff::corner $corner
set handoff::view_name $view_name
set handoff::design [[ord::get_db_block] getName]

# Set the main mode's variables as sign-off sets them
set handoff::mode_name $::env(HANDOFF_MODE)
set handoff::mode [exec $::env(HANDOFF_PYTHON) flow/handoff/signoff_config.py $::env(HANDOFF_CONFIG) mode $handoff::mode_name]
set handoff::variables [dict merge [list SIGNOFF_MODE $handoff::mode_name SIGNOFF_CORNER $suffix SIGNOFF_ROLE $corner] \
  [dict get $handoff::mode vars]]
dict for {name value} $handoff::variables {
  set ::$name $value
  set ::env($name) $value
}

# Leave the clock ports undriven
# write_timing_model counts a clock port's driving cell into every arc of
# the view (about 25 ps at SS). The constraints drive every input, so while
# they are read, set_driving_cell passes over the ports that carry a clock.
rename set_driving_cell handoff::set_driving_cell
set handoff::undriven {}
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      if {$name ni $handoff::undriven} {
        lappend handoff::undriven $name
      }
    } else {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    handoff::set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# Read the constraints with the built tree
set ::clock_tree_built 1
foreach handoff::sdc [dict get $handoff::mode sdc] {
  read_sdc $handoff::sdc
}
rename set_driving_cell {}
rename handoff::set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "Timing view: clock ports left undriven: [expr {[llength $handoff::undriven] ? $handoff::undriven : {none}}]"

# Write the view
set handoff::view $::env(HANDOFF_VIEWS)/${handoff::design}_${handoff::view_name}.lib
write_timing_model -library_name ${handoff::design}_${handoff::view_name} $handoff::view
puts "Timing view: $handoff::corner corner, mode $handoff::mode_name, written to $handoff::view"
