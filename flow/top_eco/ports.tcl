# Memory-side port nets over the north slices, after the slew session
#
# Each memory-side pin on the north edge reaches the spine through about
# 132 um of wire over a north slice. top-eco-rev-5's final report read six
# pins over sign-off's 320 ps at SS:
#   - two outputs still driven by a BUFx2 (up to 415.9 ps at the pin); the
#     slew session had seen them under its 300 ps on the wires before its
#     route, and sized up only the others;
#   - four inputs at the north-east corner (x over 804.9 um, above the last
#     slice's corner), driven from outside by the constraints' BUFx4 and
#     routed partly on M2 and M3 down the core margin (349 to 364 ps at
#     their hold buffers' inputs).
# So every north-edge output port gets a BUFx12f driver of its driver's
# threshold voltage, and every north-edge input net with more than 10 um of
# M2 or M3 guides is taken up. The changed nets are then routed globally on
# M4 to M7, and every other net keeps its guides.

source flow/common/eco.tcl
set ::eco_folder $::env(TOP_ECO_REPORTS)
file mkdir $::eco_folder

read_db $::env(TOP_PORTS_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set snapshot [eco_snapshot]
eco_remove_fill

set sized {}
set low_nets {}
foreach bterm [$block getBTerms] {
  if {![string match mem_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[[$bterm getBBox] yMax] != $die_top} {
    error "ports.tcl: [$bterm getName] is not on the north edge"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUFx([1-9]|10)f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
        set strong [$db findMaster BUFx12f_ASAP7_75t_$vt]
        if {$strong eq "NULL" || ![$inst swapMaster $strong]} {
          error "ports.tcl: [$inst getName] could not take BUFx12f_ASAP7_75t_$vt"
        }
        lappend sized [$inst getName]
      }
    }
  } else {
    set low 0.0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {M2 M3}} {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
        if {$length > 5.0} {
          set low [expr {$low + $length}]
        }
      }
    }
    if {$low > 10.0} {
      lappend low_nets [$net getName]
      puts [format "Ports: %s has %.1f um of M2 and M3 guides, taken up" [$net getName] $low]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
    }
  }
}
puts "Ports: [llength $sized] north output drivers sized up to BUFx12f, [llength $low_nets] north input nets taken up"

# Place the larger drivers; every unchanged cell is locked
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Route the changed nets globally on M4 to M7
source flow/top/route_layers.tcl
set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
eco_unroute_changed $snapshot
set kept [eco_keep_guides]
global_route -allow_congestion
eco_restore_guides $kept

# Check the taken-up nets
foreach name $low_nets {
  set low 0.0
  foreach guide [[$block findNet $name] getGuides] {
    if {[[$guide getLayer] getName] in {M2 M3}} {
      set box [$guide getBox]
      set low [expr {$low + max([$box dx], [$box dy]) / double($dbu)}]
    }
  }
  puts [format "Ports: %s now has %.1f um of M2 and M3 guides" $name $low]
}
write_db $::env(TOP_PORTS_OUTPUT)
puts "Ports: $::env(TOP_PORTS_OUTPUT) written"
