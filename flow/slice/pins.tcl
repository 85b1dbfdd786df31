# Slice pins

# Every signal pin sits on the north edge, the spine side of the south row.
# Buses run west to east in the order of their spine connections: the fabric
# buses toward the west end, the register bus and the clock near the middle,
# so that the clock enters at the centre of the edge, then the memory buses
# toward the east end, and scan last.
set pin_groups {
  {req0_valid req0_flit req1_valid req1_flit}
  {rsp_valid rsp_port rsp_flit}
  {req_credit rsp0_credit rsp1_credit mreq_credit}
  {reg_sel reg_write reg_addr reg_wdata reg_rdata}
  {slice_id epoch core_rst_n core_clk}
  {mreq_valid mreq_write mreq_last mreq_addr mreq_wdata mreq_wmask mreq_id}
  {mrsp_valid mrsp_half mrsp_rdata mrsp_id}
  {scan_en test_mode scan_in scan_out}
}

set block [ord::get_db_block]

# Collect the ports of each bus in bit order
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

set ordered {}
foreach group $pin_groups {
  foreach bus $group {
    if {![dict exists $buses $bus]} {
      utl::error FLW 901 "Pin order names $bus, which the slice does not have."
    }
    foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend ordered [lindex $entry 1]
    }
    dict unset buses $bus
  }
}
if {[dict size $buses] > 0} {
  utl::error FLW 902 "Pins without a place in the order: [dict keys $buses]"
}

# Slots alternate between M3 and M5 tracks. An M5 slot that falls on a power
# strap of the grid moves to M3, because the straps reach the die edge.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set edge_margin 1.0
set pin_count [llength $ordered]
set step [expr {($die_width - 2 * $edge_margin) / $pin_count}]

set m3_offset 0.009
set m3_pitch 0.036
set m5_offset 0.012
set m5_pitch 0.048
lassign $::env(SLICE_M5_STRAPS) strap_offset strap_pitch strap_width strap_spacing
set strap_keepout 0.1

proc on_strap {x} {
  upvar strap_offset offset strap_pitch pitch strap_width width strap_spacing spacing strap_keepout keepout
  set phase [expr {fmod($x - $offset, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  set pair [expr {2 * $width + $spacing}]
  return [expr {$phase > $pitch - $keepout || $phase < $pair + $keepout}]
}

proc snap {x offset pitch} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# Place each pin
set index 0
set moved 0
foreach name $ordered {
  set x [expr {$edge_margin + ($index + 0.5) * $step}]
  set layer M3
  if {$index % 2 == 1} {
    set layer M5
    set x5 [snap $x $m5_offset $m5_pitch]
    if {[on_strap $x5]} {
      set layer M3
      incr moved
    } else {
      set x $x5
    }
  }
  if {$layer eq "M3"} {
    set x [snap $x $m3_offset $m3_pitch]
    set size {0.018 0.2}
  } else {
    set size {0.024 0.2}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] \
    -pin_size $size -force_to_die_boundary
  incr index
}
puts "Placed $pin_count pins on the north edge, $step um apart, $moved M5 slots moved to M3"
