# Far registers of a clock net moved to a copy of its driver

# signoff-7 read one register clock pin over the 60 ps clock slew limit at
# TT: u_memory_return.mem_rsp_ready at 66.4 ps, 132 um from the BUFx8 of
# its net (clknet_1_1__leaf_clock_trunk_tap3_1_net_regs, 5 loads spanning
# 146 um, 91 um of M4 and 66 um of M5 with 44 vias). A larger driver does
# not mend it: BUFx12f, BUFx16f and BUFx24 gave 62.2, 61.0 and 60.6 ps in
# the same timing, because the wire sets the edge. This stage gives each
# register that lies more than 100 um from the driver of its clock net a
# copy of that driver, fed from the same net as the driver and placed at
# the centre of those registers, so the long wire moves ahead of a buffer
# at the same depth. The changed nets are routed globally on M4 to M7 and
# marked, so that later full global routes keep their guides. A top with no
# such register passes through with its guides routed again.
source flow/common/eco.tcl
read_db $::env(TOP_FAR_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]
set limit [expr {100.0 * $dbu}]

set copies 0
set nets [$block getNets]
foreach net $nets {
  if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set driver_inst [$driver getInst]
  set parent ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set parent [$iterm getNet]
      set input_name [[$iterm getMTerm] getName]
    }
  }
  if {$parent eq ""} {
    error "eco_clock_far.tcl: the driver [$driver_inst getName] of [$net getName] has no clock input"
  }
  set name clock_far_$copies
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm $input_name] connect $parent
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach point $far {
    lassign $point iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $copy setPlacementStatus PLACED
  $copy setSourceType TIMING
  puts [format "Clock far: %s takes %d registers of %s, %s from %s" $name [llength $far] [$net getName] \
    [join [lmap point $far {[[lindex $point 0] getInst] getName}] ", "] [$driver_inst getName]]
  incr copies
}
puts "Clock far: $copies copies"
if {$copies == 0} {
  puts "Clock far: no register over 100 um from its clock driver, the database goes on unchanged"
}

# Place the copies and route the changed nets globally on M4 to M7
eco_remove_fill
eco_legalize $snapshot
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source flow/top/route_layers.tcl
set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
eco_unroute_changed $snapshot
set kept [eco_keep_guides]
global_route -allow_congestion
eco_restore_guides $kept
eco_mark_guides $::eco_unrouted_names
write_db $::env(TOP_FAR_OUTPUT)
puts "Clock far: $::env(TOP_FAR_OUTPUT) written"
