# Top scan chains

source flow/top/spine.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(TOP_SCAN_CHAINS)
set first_bit [expr {72 - $chain_count}]

# Find the net behind a port's buffer
proc port_inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT"} {
        return [[$inst findITerm Y] getNet]
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

# Sort the top's scan flops by clock domain
# The register-port domain gets the last chain of its own. A synchronizer's
# first stage is kept directly ahead of its second stage, so that no chain
# ends on it and it feeds no other flop.
set register_domain {}
foreach cell [all_registers -clock reg_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set register_domain [$inst getName] 1
  }
}
# Find the second stage that a synchronizer's first stage feeds
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "scan_stitch.tcl: [$first getName] feeds [llength $found] flops, expected its second stage alone"
  }
  return [lindex $found 0]
}

set second_stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *.first_stage* [$inst getName]]} {
    dict set second_stages [$inst getName] [second_stage $inst]
  }
}
set paired {}
dict for {first second} $second_stages {
  dict set paired [$second getName] 1
}

set core_units {}
set register_units {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $paired $name]} continue
  lassign [$inst getLocation] x y
  if {[dict exists $register_domain $name]} {
    lappend register_units [list $x $y $inst]
  } else {
    lappend core_units [list $x $y $inst]
  }
}
set register_flops [expr {[llength $register_units] + [llength [dict filter $second_stages script {first second} {dict exists $register_domain $first}]] / 2}]
if {![llength $register_units] || $register_flops != [dict size $register_domain]} {
  error "scan_stitch.tcl: [dict size $register_domain] registers on reg_clk, $register_flops of them found as scan flops"
}
proc unit_flops {unit} {
  upvar second_stages second_stages
  set inst [lindex $unit 2]
  if {![dict exists $second_stages [$inst getName]]} {
    return [list $inst]
  }
  return [list $inst [dict get $second_stages [$inst getName]]]
}

# Order flops in bands across the spine, alternating direction
proc band_order {units} {
  set band_height 2700
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {[lindex $unit 1] / $band_height}] $unit
  }
  set ordered {}
  set reverse 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {$reverse} { set row [lreverse $row] }
    lappend ordered {*}$row
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

# Order a chain's region by clock net, then by place
# Flops behind one clock gate stay together, because the tree builder
# balances gated branches only roughly against each other, and every link
# between two branches then needs hold buffers. The groups run south down
# the west half of the region and back north up the east half.
proc clock_group_order {units} {
  set groups [dict create]
  foreach unit $units {
    set clock_net [[[lindex $unit 2] findITerm CLK] getNet]
    dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $unit
  }
  set unit_x [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set middle_x [lindex $unit_x [expr {[llength $unit_x] / 2}]]
  set west {}
  set east {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    set group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
    if {[lindex $group 0] < $middle_x} {
      lappend west $group
    } else {
      lappend east $group
    }
  }
  set ordered {}
  foreach group [lsort -integer -decreasing -index 1 $west] {
    lappend ordered {*}[band_order [lindex $group 2]]
  }
  foreach group [lsort -integer -increasing -index 1 $east] {
    lappend ordered {*}[band_order [lindex $group 2]]
  }
  puts "Scan chain region: [dict size $groups] clock nets, [llength $units] units"
  return $ordered
}

# Split the core domain into chains by position along the spine
set core_units [lsort -integer -index 0 $core_units]
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set from [expr {$chain * [llength $core_units] / $core_chains}]
  set to [expr {($chain + 1) * [llength $core_units] / $core_chains - 1}]
  lappend chains [clock_group_order [lrange $core_units $from $to]]
}
lappend chains [band_order $register_units]

# Stitch each chain from scan_in to scan_out
# Every SDFH inverts, so a chain of odd length delivers its input inverted,
# which the chain file records for the shift simulation.
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set scan_enable [[[lindex $core_units 0 2] findITerm SE] getNet]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain first_bit length inverting"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set input_bterm [$block findBTerm "scan_in\[$bit\]"]
  set output_bterm [$block findBTerm "scan_out\[$bit\]"]
  if {[$input_bterm getNet] eq "NULL"} {
    $input_bterm connect [odb::dbNet_create $block "scan_in_$bit"]
  }
  set previous [port_inner_net $input_bterm]
  set flops {}
  foreach unit [lindex $chains $chain] {
    lappend flops {*}[unit_flops $unit]
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Gate the chain end with scan_en in place of the tie-off
  set output_net [port_inner_net $output_bterm]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$bit"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED

  # Drive the port from a buffer at its pin
  # The port flow found a constant here, so the port has no buffer yet.
  if {$output_net eq [$output_bterm getNet]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    set gate_net [odb::dbNet_create $block "scan_out_gated_$bit"]
    [$gate findITerm Y] connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $output_net
    set pin_box [$output_bterm getBBox]
    $buffer setLocation [$pin_box xMin] [expr {round($spine_bottom * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
  } else {
    [$gate findITerm Y] connect $output_net
  }
  set inverting [expr {[llength $flops] % 2 ? "yes" : "no"}]
  puts $chain_file "$chain $bit [llength $flops] $inverting"
  puts "Scan chain $bit: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $chain_file
