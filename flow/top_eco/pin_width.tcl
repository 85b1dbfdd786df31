# North pin width

read_db $::env(TOP_PIN_WIDTH_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set width [$m7 getWidth]
set die_top [[$block getDieArea] yMax]

# Find whether a net's wire has an M7 shape or an M7 via enclosure inside x1..x2 at the pin
proc wire_reaches {net x1 y1 x2 y2} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M7"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# Narrow the memory-side pins on the north edge to M7's minimum width
# The pins stage placed them 64 nm wide, an even multiple of the minimum
# width, which the deck's M7.W.3 forbids. Each pin's wire lands on the pin's
# centre line, which the narrowed pin keeps; a pin whose wire does not lie
# inside the narrowed shape stops the stage.
set narrowed 0
foreach bterm [$block getBTerms] {
  if {![string match mem_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7 || [$box yMax] != $die_top || [$box getDX] == $width} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set x1 [expr {$centre - $width / 2}]
      set x2 [expr {$x1 + $width}]
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {![wire_reaches [$bterm getNet] $x1 $y1 $x2 $y2]} {
        error "pin_width.tcl: the wire of [$bterm getName] does not reach its pin's centre line"
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $m7 $x1 $y1 $x2 $y2
      incr narrowed
    }
  }
}
puts [format "Pin width: %d north pins narrowed to %.3f um" $narrowed [expr {double($width) / $dbu}]]
write_db $::env(TOP_PIN_WIDTH_OUTPUT)
