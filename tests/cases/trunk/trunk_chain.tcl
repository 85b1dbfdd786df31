# Clock trunk repeater chain at SS

# Read the settings
# Defaults are the trunk's design: BUFx12f_ASAP7_75t_SL repeaters 116.4 um
# apart on minimum-width M6 with four times the minimum spacing. The trunk's
# routed and extracted M6 nets carry 13.3 ohm per um with their pin stacks
# and 0.094 fF per um (trunk-6), against 11.88 ohm and 0.0804 fF per um of
# wire in the extraction rules.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set buffer [setting TRUNK_BUFFER BUFx12f_ASAP7_75t_SL]
set ohm_per_um [setting TRUNK_OHM_PER_UM 13.3]
set ff_per_um [setting TRUNK_FF_PER_UM 0.094]
set piece [setting TRUNK_PIECE_UM 116.4]
set target [setting TRUNK_TARGET_PS 33.0]
set slew_limit [setting TRUNK_SLEW_PS 50.0]
set out [setting TRUNK_OUT [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] trunk_chain]]
set stages 10
set segments 20
file mkdir $out
puts "Trunk chain: $stages x $buffer, $piece um apart, $ohm_per_um ohm/um, $ff_per_um fF/um"

# Write the chain netlist
set netlist [open $out/chain.v w]
puts $netlist "module chain (clock_in, clock_out);"
puts $netlist "  input clock_in;"
puts $netlist "  output clock_out;"
for {set index 1} {$index < $stages} {incr index} {
  puts $netlist "  wire n$index;"
}
for {set index 1} {$index <= $stages} {incr index} {
  set input [expr {$index == 1 ? "clock_in" : "n[expr {$index - 1}]"}]
  set output [expr {$index == $stages ? "clock_out" : "n$index"}]
  puts $netlist "  $buffer u$index (.A($input), .Y($output));"
}
puts $netlist "endmodule"
close $netlist

# Write a distributed RC for every wire between two repeaters
set spef [open $out/chain.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chain\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"trunk_chain.tcl\"\n*VERSION \"1\""
puts $spef "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set piece_r [expr {$ohm_per_um * $piece / $segments}]
set piece_c [expr {$ff_per_um * $piece / $segments}]
for {set index 1} {$index < $stages} {incr index} {
  set net n$index
  puts $spef "*D_NET $net [format %.5f [expr {$ff_per_um * $piece}]]"
  puts $spef "*CONN\n*I u$index:Y O\n*I u[expr {$index + 1}]:A I"
  puts $spef "*CAP"
  for {set node 1} {$node <= $segments} {incr node} {
    set weight [expr {$node == $segments ? 0.5 : 1.0}]
    puts $spef "$node $net:$node [format %.6f [expr {$piece_c * $weight}]]"
  }
  puts $spef "[expr {$segments + 1}] u$index:Y [format %.6f [expr {$piece_c * 0.5}]]"
  puts $spef "*RES"
  set previous u$index:Y
  for {set node 1} {$node <= $segments} {incr node} {
    puts $spef "$node $previous $net:$node [format %.6f $piece_r]"
    set previous $net:$node
  }
  puts $spef "[expr {$segments + 1}] $previous u[expr {$index + 1}]:A 0.0"
  puts $spef "*END\n"
}
close $spef

# Time the chain
set library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_*.lib.gz]
read_liberty $library
read_verilog $out/chain.v
link_design chain
read_spef $out/chain.spef
set_input_transition 40 [get_ports clock_in]
set_input_delay 0 [get_ports clock_in]
set_load 2.0 [get_ports clock_out]

# Measure the middle stages, where the slew has settled
# The report is read as text, because the arrival properties of a pin crash
# this OpenSTA on an unclocked path.
set first 4
set last 8
set worst 0.0
set worst_slew 0.0
foreach edge {rise fall} {
  sta::redirect_string_begin
  report_checks -unconstrained -${edge}_to [get_ports clock_out] -fields {input_pins slew} -digits 2
  set report [sta::redirect_string_end]
  puts $report
  foreach line [split $report "\n"] {
    if {[regexp {^\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[v^]\s+u(\d+)/A } $line -> slew time index]} {
      set slews($index) $slew
      set times($index) $time
    }
  }
  if {![info exists times($first)] || ![info exists times($last)]} {
    puts "FAIL trunk chain: no arrival at u$first/A or u$last/A in the $edge report"
    exit 1
  }
  set span [expr {$times($last) - $times($first)}]
  set per_100 [expr {$span / (($last - $first) * $piece) * 100.0}]
  set slew 0.0
  for {set index $first} {$index <= $last} {incr index} {
    set slew [expr {max($slew, $slews($index))}]
  }
  puts [format "Trunk chain: %s edge, u%d/A to u%d/A %.1f ps over %.1f um, %.2f ps per 100 um, input slew up to %.1f ps" \
    $edge $first $last $span [expr {($last - $first) * $piece}] $per_100 $slew]
  set worst [expr {max($worst, $per_100)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  array unset slews
  array unset times
}

# Judge against the target
if {$worst > $target || $worst_slew > $slew_limit} {
  puts [format "FAIL trunk chain: %.2f ps per 100 um (at most %.1f), slew %.1f ps (at most %.1f)" $worst $target $worst_slew $slew_limit]
  exit 1
}
puts [format "PASS trunk chain: %.2f ps per 100 um (at most %.1f), slew %.1f ps (at most %.1f)" $worst $target $worst_slew $slew_limit]
