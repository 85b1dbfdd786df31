# Slice standard-cell area by kind

# Usage: AREA_ODB=DB openroad -no_init -threads 1 -exit runs/tools/area_by_kind.tcl
# Macros, fill and decap cells are left out.
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort each cell by its master and the name that its stage gave it
array set area {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^TAPCELL} $master_name] || [regexp {^(PHY_EDGE|TAP)} $name]} {
    set kind tap
  } elseif {[regexp {^(clkbuf|clkload|clock_|clk)} $name]} {
    set kind clock
  } elseif {[regexp {^hold} $name]} {
    set kind hold
  } elseif {[regexp {^(place|fanout|rebuffer|split|wire|max_|input|output|eco_|repair|gain)} $name]} {
    set kind repair_buffer
  } elseif {[regexp {^(BUF|INV)} $master_name]} {
    set kind other_buffer
  } else {
    set kind logic
  }
  if {![info exists area($kind)]} {
    set area($kind) 0.0
    set count($kind) 0
  }
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($kind)
}

# Print cells and um2 for each kind
foreach kind [lsort [array names area]] {
  puts [format "%-14s %7d %10.1f" $kind $count($kind) $area($kind)]
}
