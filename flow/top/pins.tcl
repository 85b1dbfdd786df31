# Pin placement by edge

source flow/top/spine.tcl
set block [ord::get_db_block]

# List the bits of a port in bus order
proc port_bits {name {width 0}} {
  if {$width == 0} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Place pins in order from one point along an edge, alternating layers
proc place_in_order {names edge layers from step} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position [expr {$from + $step / 2.0}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set along [on_track $layer_name $position]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list 0.4 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.4 $width] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width 0.4] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.4] }
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins.tcl: no port $name"
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  puts [format "Pins: %d on the %s edge from %.2f to %.2f um on %s" [llength $names] $edge $from $position $layers]
}

# Fabric ports on the west edge, within the spine
set fabric {}
foreach port {0 1} {
  lappend fabric {*}[port_bits fab_req${port}_valid] {*}[port_bits fab_req${port}_flit 192] {*}[port_bits fab_req${port}_credit]
}
foreach port {0 1} {
  lappend fabric {*}[port_bits fab_rsp${port}_valid] {*}[port_bits fab_rsp${port}_flit 96] {*}[port_bits fab_rsp${port}_credit]
}
set spine_step [expr {($spine_top - $spine_bottom - 4.0) / [llength $fabric]}]
place_in_order $fabric west {M4 M6} [expr {$spine_bottom + 2.0}] $spine_step

# Memory-side ports on the east edge, within the spine
set memory [concat \
  [port_bits mem_req_valid] [port_bits mem_req_write] [port_bits mem_req_addr 44] \
  [port_bits mem_req_wdata 512] [port_bits mem_req_wmask 64] [port_bits mem_req_id 10] \
  [port_bits mem_req_ready] [port_bits mem_rsp_valid] [port_bits mem_rsp_rdata 512] \
  [port_bits mem_rsp_id 10] [port_bits mem_rsp_ready]]
set spine_step [expr {($spine_top - $spine_bottom - 4.0) / [llength $memory]}]
place_in_order $memory east {M4 M6} [expr {$spine_bottom + 2.0}] $spine_step

# Core clock at the south-west corner
# It runs north on M7 in the core margin west of slice 0 and enters the spine
# at its west end.
place_pin -pin_name core_clk -layer M7 -location [list [on_track M7 [expr {$core_left / 2.0}]] 0] \
  -pin_size [list 0.064 0.4] -force_to_die_boundary

# Register port, resets and scan on the south edge, in the channels
# The global router treats the slices as blocked on M7 too, so these pins sit
# at the mouths of the channels between the south slices, on M3 and M7, which
# carry no power straps there, and run north in the channels to the spine.
proc channel_start {channel} {
  upvar core_left core_left column_pitch column_pitch slice_width slice_width
  return [expr {$core_left + $channel * $column_pitch + $slice_width + 1.0}]
}
set register_port [concat \
  [port_bits core_rst_n] [port_bits reg_rst_n] [port_bits reg_clk] \
  [port_bits csr_req] [port_bits csr_write] [port_bits csr_addr 16] [port_bits csr_wdata 32] \
  [port_bits csr_ack] [port_bits csr_rdata 32]]
set scan_inputs [concat [port_bits scan_en] [port_bits test_mode] [port_bits scan_in 72]]
set scan_outputs [port_bits scan_out 72]
set channel_step 0.08
foreach {channel names} [list 0 $register_port 1 $scan_inputs 2 $scan_outputs] {
  if {[llength $names] * $channel_step > $channel_width - 2.0} {
    error "pins.tcl: [llength $names] pins do not fit in channel $channel"
  }
  place_in_order $names south {M3 M7} [channel_start $channel] $channel_step
}
