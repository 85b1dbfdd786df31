# Scan chain stitching

# Stitch the scan flops into SCAN_CHAINS chains by location, after global
# placement. The flops are cut by x into strips of equal count, and each
# chain takes one strip by clock group. Each SDFH has only
# QN, so every flop inverts: a chain of odd length delivers its input
# inverted, which the chain file records. scan_out is gated by scan_en
# through an AND cell, so that it stays at 0 in functional mode.
set stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]
set dbu [$stitch_block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_bit 0
if {[info exists ::env(SCAN_FIRST_BIT)]} {
  set first_bit $::env(SCAN_FIRST_BIT)
}
set gate_master_name AND2x2_ASAP7_75t_L
if {[info exists ::env(SCAN_GATE_CELL)]} {
  set gate_master_name $::env(SCAN_GATE_CELL)
}
set gate_master [$stitch_db findMaster $gate_master_name]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# Remove a constant or buffered driver that no longer drives anything
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Return the net on a pin, with a new one if it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Order a strip of flops by clock group, then by place
# Flops on one clock net (core_clk or one clock gate's output) stay together,
# because the tree builder balances a gated net only roughly against the
# others, and a link between two groups then needs hold buffers. The groups
# run south down the west half of the strip and back north up the east half.
proc clock_group_order {strip} {
  set groups [dict create]
  foreach entry $strip {
    set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
    set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend groups $key $entry
  }
  set strip_x [lsort -integer [lmap entry $strip {lindex $entry 1}]]
  set middle_x [lindex $strip_x [expr {[llength $strip_x] / 2}]]
  set west {}
  set east {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set count [llength $members]
    set group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    if {[lindex $group 0] < $middle_x} {
      lappend west $group
    } else {
      lappend east $group
    }
  }
  set order {}
  foreach group [lsort -integer -decreasing -index 1 $west] {
    lappend order {*}[lsort -integer -decreasing -index 2 [lindex $group 2]]
  }
  foreach group [lsort -integer -increasing -index 1 $east] {
    lappend order {*}[lsort -integer -increasing -index 2 [lindex $group 2]]
  }
  return $order
}

# Collect scan flops with their places
set flops {}
foreach inst [$stitch_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  utl::error FLW 931 "Scan stitch: only $flop_count scan flops for $chain_count chains."
}
set flops [lsort -integer -index 1 $flops]
puts "Scan stitch: $flop_count flops into $chain_count chains"

# Find the scan enable net on the flops, after port buffering
set enable_net [[[lindex $flops 0 0] findITerm SE] getNet]

set report [open $chain_file w]
puts $report "# chain first_bit length inverting"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set start [expr {$chain * $flop_count / $chain_count}]
  set end [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $start $end]
  set order [clock_group_order $strip]

  # Link scan_in through the flops
  set in_bterm [$stitch_block findBTerm "scan_in\[$bit\]"]
  if {$in_bterm eq "NULL"} {
    utl::error FLW 932 "Scan stitch: no port scan_in\[$bit\]."
  }
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $stitch_block "scan_in_$bit"]
    $in_bterm connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 933 "Scan stitch: [$inst getName]/SI is already connected."
    }
    $si connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_chain_${bit}_[$inst getName]"]
  }

  # Gate scan_out with scan_en
  set out_bterm [$stitch_block findBTerm "scan_out\[$bit\]"]
  if {$out_bterm eq "NULL"} {
    utl::error FLW 934 "Scan stitch: no port scan_out\[$bit\]."
  }
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dead_driver $old_net
  }
  set out_net [odb::dbNet_create $stitch_block "scan_out_$bit"]
  $out_bterm connect $out_net
  set gate [odb::dbInst_create $stitch_block $gate_master "scan_out_gate_$bit"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $out_net

  # Put the gate under its port for the legalizer
  set pin_box [$out_bterm getBBox]
  set gate_x [expr {[$pin_box xMin] - [[$gate getMaster] getWidth] / 2}]
  set gate_y [expr {[$pin_box yMin] - 2 * [[$gate getMaster] getHeight]}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  set length [llength $order]
  set inverting [expr {$length % 2 == 1 ? "yes" : "no"}]
  puts $report "$chain $bit $length $inverting"
  puts "Scan stitch: chain $chain from scan_in\[$bit\] to scan_out\[$bit\], $length flops, inverting $inverting"
}
close $report

# Build the scan-enable tree
# Left to repair_design, the enable net of some 15,900 loads became a chain
# of 24 buffers, each driving 40 to 50 loads and the next buffer: about 3 ns
# from the port in shift, which broke the flat port-to-port path through the
# scan_out gates (flat-1). Here the loads are cut by place into a grid of
# leaf groups, each driven by a buffer at its centre of gravity, and the
# leaf buffers into regions with a buffer each, which the port's buffer
# drives. repair_design then repairs the remaining slew on short nets.
proc scan_enable_group {block net loads columns rows master_name prefix} {
  set die [$block getDieArea]
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set groups [dict create]
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int(double($x - [$die xMin]) * $columns / $width))}]
    set row [expr {min($rows - 1, int(double($y - [$die yMin]) * $rows / $height))}]
    dict lappend groups "$column,$row" [list $iterm $x $y]
  }
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  set drivers {}
  foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr {$sum_x / [llength $members] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return [list $index $drivers]
}

# Timing-driven global placement has already buffered the enable net from
# its port buffer. Its buffers are taken out and every load is joined to
# the port buffer's output again, so that the tree starts from all of them.
set enable_port [$stitch_block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 935 "Scan stitch: no port scan_en."
}
set enable_root [$enable_port getNet]
foreach iterm [$enable_root getITerms] {
  if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable_root [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
set enable_loads {}
set enable_buffers {}
set pending [list $enable_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend enable_buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
      continue
    }
    if {[regexp {^(INV|CKINV)} $master_name]} {
      utl::error FLW 936 "Scan stitch: inverter [$inst getName] on the scan-enable net."
    }
    lappend enable_loads $iterm
  }
}
foreach iterm $enable_loads {
  if {[$iterm getNet] ne $enable_root} {
    $iterm disconnect
    $iterm connect $enable_root
  }
}
foreach inst $enable_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
set enable_net $enable_root
puts "Scan stitch: [llength $enable_buffers] placement buffers taken off the scan-enable net, [llength $enable_loads] loads"
lassign [scan_enable_group $stitch_block $enable_net $enable_loads 16 12 BUFx8_ASAP7_75t_R scan_en_leaf] \
  leaf_count leaf_inputs
lassign [scan_enable_group $stitch_block $enable_net $leaf_inputs 4 3 BUFx12f_ASAP7_75t_R scan_en_region] \
  region_count region_inputs
puts "Scan stitch: scan-enable tree of $region_count region and $leaf_count leaf buffers over [llength $enable_loads] loads"

# Buffer the scan ports
# The ports were buffered before the chains existed, so each scan input now
# meets its first flop and each scan output its AND gate directly. Sign-off
# wants a buffer at every port; the legalizer moves each one off its pin.
# The stitch changed nets behind the resizer's back, so its parasitics are
# estimated again first (insert_buffer stops with EST-0104 otherwise).
estimate_parasitics -placement
set port_buffers 0
foreach bterm [$stitch_block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
    -buffer_name scan_port_buffer_$port_buffers -net_name scan_port_net_$port_buffers
  incr port_buffers
}
puts "Scan stitch: $port_buffers scan port buffers"
