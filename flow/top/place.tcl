# Placement guidance

# Buffer test_mode at its pin
# The port flow skips inputs under case analysis, so test_mode gets its
# buffer here and its long net is repaired with the others.
set test_mode_pin [[[ord::get_db_block] findBTerm test_mode] getBBox]
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name test_mode_input \
  -net_name test_mode_buffered -location [list [ord::dbu_to_microns [$test_mode_pin xMin]] [expr {[ord::dbu_to_microns [$test_mode_pin yMax]] + 2.0}]]

# Memory-side register placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Find the register behind a port
# Registers are found through at most two buffers or inverters, so that the
# guidance holds for the RTL's names and for ports that the flow buffers.
proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc port_registers {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$bterm getIoType] eq "OUTPUT"} {
          if {![$iterm isOutputSignal]} continue
          if {[is_register $inst]} {
            lappend registers $inst
          } elseif {[is_repeater $inst]} {
            lappend next [[$inst findITerm A] getNet]
          }
        } else {
          if {![$iterm isInputSignal]} continue
          if {[is_register $inst] && $pin eq "D"} {
            lappend registers $inst
          } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Order the memory-side ports by their place on the east edge
set ports {}
foreach bterm [$block getBTerms] {
  if {![string match mem_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
}
set ports [lsort -integer -index 0 $ports]
set port_count [llength $ports]

# Spread the registers in pin order along the spine's east end
# Group g of 32 ports gets a region on a diagonal: its x follows the pin
# order across the eastern 40% of the outline, where the bus lands on the
# north edge in the ECO revision, and its y is that of its pins on the east
# edge. The regions are fences, which keep other cells out.
set group_size 32
set east_start [expr {0.6 * $die_width}]
set east_length [expr {0.4 * $die_width}]
set group_count [expr {($port_count + $group_size - 1) / $group_size}]
set box_width [expr {1.5 * $east_length / $group_count}]
set box_height 8.0
set guided 0
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $ports [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set registers {}
  set y_sum 0
  foreach member $members {
    set y_sum [expr {$y_sum + [lindex $member 0]}]
    lappend registers {*}[port_registers [lindex $member 1]]
  }
  if {![llength $registers]} continue
  set center_x [expr {$east_start + ($group + 0.5) * $east_length / $group_count}]
  set center_y [expr {$y_sum / double([llength $members]) / $dbu}]
  set x_low [expr {max($east_start, $center_x - $box_width / 2)}]
  set x_high [expr {min($die_width - 1.0, $center_x + $box_width / 2)}]
  set region [odb::dbRegion_create $block memory_registers_$group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round(($center_y - $box_height / 2) * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round(($center_y + $box_height / 2) * $dbu)}]
  set fence [odb::dbGroup_create $region memory_registers_$group]
  foreach register [lsort -unique $registers] {
    $fence addInst $register
    incr guided
  }
}
puts "Memory-side registers: $guided in $group_count regions for $port_count ports"
