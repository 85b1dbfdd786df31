# Scan chain trace and netlist

set db_file $::env(SCAN_DB)
set table_file $::env(SCAN_TABLE)
set netlist_file $::env(SCAN_NETLIST)
read_db $db_file
set db [ord::get_db]
set block [ord::get_db_block]
puts "Scan trace: [$block getName] from $db_file"

# Count routed nets and fill, to tell a final database from an earlier one
set connected 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr connected
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
  }
}
set routed [$block designIsRouted 0]
puts "Scan trace: [expr {$connected - $unrouted}] of $connected connected signal nets routed, $fill fill and decap cells"
set final_required [expr {[info exists ::env(SCAN_FINAL)] && $::env(SCAN_FINAL) eq "1"}]

# Follow a net back through buffers and inverters to its source
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list open [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      return [list block $driver $inversions]
    }
    if {[string match SDF* $master_name]} {
      return [list flop $inst $inversions]
    }
    if {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst $inversions]
    }
  }
  return [list loop "" $inversions]
}

# Follow a clock pin back through buffers and clock gates to its source
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return "no clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return "no clock"
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "no clock"
}

# Describe a trace result for the log
proc describe {source} {
  lassign $source kind object
  switch $kind {
    port { return "port $object" }
    flop - cell { return "[$object getName] ([[$object getMaster] getName])" }
    block { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
    open { return "an undriven net $object" }
    default { return "a path of more than 200 buffers" }
  }
}

# Read the chains of the blocks inside this level
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_TABLE)] && $::env(SCAN_BLOCK_TABLE) ne ""} {
  set file [open $::env(SCAN_BLOCK_TABLE)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+) (\d+) (yes|no) (\w+)$} $line -> bit length inverting status]} {
      dict set block_chains $bit [list $length $inverting $status]
    }
  }
  close $file
}

# Trace every chain back from its scan_out port
proc trace_chains {} {
  upvar #0 block block block_chains block_chains
  set problems {}
  set chains {}
  set visited {}
  set block_visited {}
  set clock_chains {}
  for {set bit 0} {[$block findBTerm "scan_out\[$bit\]"] ne "NULL"} {incr bit} {
    set flops {}
    set length 0
    set parity 0
    set inversions 0
    set status ok
    set clocks {}
    set source [trace_back [[$block findBTerm "scan_out\[$bit\]"] getNet]]

    # Pass the gate that holds scan_out at 0 in functional mode
    lassign $source kind object count
    if {$kind eq "cell"} {
      incr inversions $count
      set gate $object
      set source {}
      if {[string match AND2* [[$gate getMaster] getName]]} {
        set enable_found 0
        foreach pin {A B} {
          set input [trace_back [[$gate findITerm $pin] getNet]]
          if {[lrange $input 0 1] eq {port scan_en} && [lindex $input 2] == 0} {
            set enable_found 1
          } else {
            set source $input
          }
        }
        if {!$enable_found} {
          set source {}
        }
      }
      if {$source eq {}} {
        lappend problems "chain $bit: scan_out\[$bit\] is not gated by scan_en through an AND2 ([describe [list cell $gate 0]])"
        set source [list cell $gate 0]
      }
    }

    # Walk from flop to flop back to scan_in
    while 1 {
      lassign $source kind object count
      incr inversions $count
      if {$kind eq "flop"} {
        if {[dict exists $visited [$object getName]]} {
          lappend problems "chain $bit: [$object getName] is reached twice"
          set status broken
          break
        }
        dict set visited [$object getName] $bit
        dict set clocks [clock_root $object] 1
        lappend flops $object
        incr length
        set parity [expr {!$parity}]
        set source [trace_back [[$object findITerm SI] getNet]]
      } elseif {$kind eq "block" && [regexp {^scan_out\[(\d+)\]$} [[$object getMTerm] getName] -> inner]} {
        set inst [$object getInst]
        if {![dict exists $block_chains $inner]} {
          lappend problems "chain $bit: no trace of [[$inst getMaster] getName] chain $inner"
          set status broken
          break
        }
        lassign [dict get $block_chains $inner] inner_length inner_inverting inner_status
        dict set block_visited "[$inst getName] $inner" $bit
        incr length $inner_length
        if {$inner_inverting eq "yes"} {
          set parity [expr {!$parity}]
        }
        if {$inner_status ne "ok"} {
          lappend problems "chain $bit: [$inst getName] chain $inner is $inner_status"
          set status broken
        }
        set source [trace_back [[$inst findITerm "scan_in\[$inner\]"] getNet]]
      } elseif {$kind eq "port" && $object eq "scan_in\[$bit\]"} {
        break
      } else {
        lappend problems "chain $bit: broken after $length flops from scan_out, at [describe $source]"
        set status broken
        break
      }
    }
    if {$inversions % 2} {
      lappend problems "chain $bit: $inversions inverters on its wiring"
    }
    set inverting [expr {$parity ? "yes" : "no"}]
    set first [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
    set last [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
    puts "Scan trace: chain $bit $status, $length flops, inverting $inverting, $inversions inverters, from $first to $last, clocked by [expr {[dict size $clocks] ? [join [dict keys $clocks] {, }] : "the blocks"}]"

    # Keep each clock other than core_clk on a chain of its own
    if {[dict size $clocks] > 1} {
      lappend problems "chain $bit mixes the clocks [join [dict keys $clocks] {, }]"
    }
    foreach clock [dict keys $clocks] {
      if {$clock eq "no clock"} {
        lappend problems "chain $bit holds a flop without a clock"
      } elseif {$clock ne "port core_clk"} {
        dict lappend clock_chains $clock $bit
      }
    }
    lappend chains [list $bit $length $inverting $status [lreverse $flops]]
  }

  # Count flops and block chains that no chain reaches
  set flop_count 0
  set missed {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flop_count
      if {![dict exists $visited [$inst getName]]} {
        lappend missed [$inst getName]
      }
    }
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^scan_out\[(\d+)\]$} $pin -> inner] && ![dict exists $block_visited "[$inst getName] $inner"]} {
          lappend problems "[$inst getName] chain $inner is on no chain of this level"
        }
      }
    }
  }
  dict for {clock on_chains} $clock_chains {
    if {[llength $on_chains] > 1} {
      lappend problems "the flops clocked by $clock are split over chains [join $on_chains {, }]"
    }
  }
  if {[llength $missed]} {
    lappend problems "[llength $missed] of $flop_count scan flops are on no chain, such as [lrange $missed 0 4]"
  }
  puts "Scan trace: [llength $chains] chains, $flop_count scan flops, [dict size $visited] on chains, [dict size $block_visited] block chains"
  return [list $chains $problems]
}

lassign [trace_chains] chains problems

# Refuse an earlier stage where the final database is asked for
if {$final_required} {
  if {!$routed || $unrouted > 0} {
    lappend problems "not a final database: $unrouted of $connected connected signal nets have no route"
  }
  if {$fill == 0} {
    lappend problems "not a final database: no fill or decap cell"
  }
}

# Compare with the stitcher's record
if {[info exists ::env(SCAN_RECORD)] && $::env(SCAN_RECORD) ne ""} {
  set file [open $::env(SCAN_RECORD)]
  set record_lines 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^#} $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\d+) (\d+) (\d+) (yes|no)$} $line -> chain bit length inverting]} {
      lappend problems "record: unread line '$line'"
      continue
    }
    incr record_lines
    set entry [lsearch -inline -index 0 $chains $bit]
    if {$entry eq ""} {
      lappend problems "record: chain $bit is not in the netlist"
    } elseif {[lindex $entry 1] != $length || [lindex $entry 2] ne $inverting} {
      lappend problems "record: chain $bit has $length flops, inverting $inverting, the netlist [lindex $entry 1], inverting [lindex $entry 2]"
    }
  }
  close $file
  if {$record_lines == 0} {
    lappend problems "record: $::env(SCAN_RECORD) holds no chain"
  }
  puts "Scan trace: $record_lines chains compared with $::env(SCAN_RECORD)"
} elseif {$final_required} {
  lappend problems "record: a final database is compared with the stitcher's record, and none was given"
} else {
  puts "Scan trace: no stitcher record, the expected chains come from the netlist alone"
}

# Write the expected chains for the testbench
set file [open $table_file w]
foreach entry $chains {
  puts $file [join [lrange $entry 0 3] " "]
}
close $file

foreach problem $problems {
  puts "Scan trace problem: $problem"
}
if {[llength $chains] == 0} {
  lappend problems "no scan_out port found"
}
if {[llength $problems]} {
  puts "SCAN TRACE FAIL: [llength $problems] problems"
} else {
  puts "SCAN TRACE PASS: [llength $chains] chains"
}

# Damage chains on request, to show that the check fails
# SCAN_DAMAGE holds pairs such as "invert 3 cut 5 clock 1". The middle flop
# of the chain gets an inverter or a constant at its scan input, or a
# constant at its clock pin, after the expected table above has been written
# from the intact netlist.
if {[info exists ::env(SCAN_DAMAGE)] && $::env(SCAN_DAMAGE) ne ""} {
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
  foreach {damage bit} $::env(SCAN_DAMAGE) {
    set flops [lindex [lsearch -inline -index 0 $chains $bit] 4]
    set flop [lindex $flops [expr {[llength $flops] / 2}]]
    if {$damage eq "clock"} {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      set new_net [odb::dbNet_create $block "scan_damage_clock_$bit"]
      $clock_pin connect $new_net
      set cell [odb::dbInst_create $block $tie_master "scan_damage_clock_tie_$bit"]
      [$cell findITerm L] connect $new_net
      puts "Scan damage: clock chain $bit at [$flop getName]/CLK"
      continue
    }
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    set new_net [odb::dbNet_create $block "scan_damage_${damage}_$bit"]
    $scan_input connect $new_net
    if {$damage eq "invert"} {
      set cell [odb::dbInst_create $block $inverter_master "scan_damage_inverter_$bit"]
      [$cell findITerm A] connect $old_net
      [$cell findITerm Y] connect $new_net
    } else {
      set cell [odb::dbInst_create $block $tie_master "scan_damage_tie_$bit"]
      [$cell findITerm L] connect $new_net
    }
    puts "Scan damage: $damage chain $bit at [$flop getName]/SI"
  }

  # Trace the damaged netlist again
  lassign [trace_chains] damaged_chains damaged_problems
  foreach problem $damaged_problems {
    puts "Scan damage trace problem: $problem"
  }
}

# Write the netlist without physical-only cells
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG RESET SCAN TIEOFF}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_file
puts "Scan trace: netlist $netlist_file, [llength $physical] physical-only cells left out"
