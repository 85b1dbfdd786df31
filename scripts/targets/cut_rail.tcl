# Loose rail for the IR self-test

# Take the full-width VDD rail on M2 nearest the middle of the core and
# remove its via stacks to the M5 straps, all but those within RAIL_KEEP_UM
# of the die's west and east edges. The rail is then fed from its two ends
# only, like the slice's top row on the outline.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(RAIL_INPUT)
set block [[$database getChip] getBlock]
set die [$block getDieArea]
set keep [expr {round($::env(RAIL_KEEP_UM) * [$block getDbUnitsPerMicron])}]
set net [$block findNet VDD]
if {$net eq "NULL"} {
  error "no net VDD"
}

# Find the rail
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rail ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} {
      continue
    }
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
      continue
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$rail eq "" || abs($centre - $middle) < abs($rail - $middle)} {
      set rail $centre
    }
  }
}
if {$rail eq ""} {
  error "no full-width VDD rail on M2"
}

# Remove the stacks above it: vias from M2 up to M5 and their M3 patches
set removed 0
set kept 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {[lsearch {M2 M3 M4} $bottom] < 0} {
        continue
      }
    } elseif {[$box getWireShapeType] ne "DRCFILL"} {
      continue
    }
    if {[$box yMin] > $rail || [$box yMax] < $rail} {
      continue
    }
    if {[$box xMax] < [$die xMin] + $keep || [$box xMin] > [$die xMax] - $keep} {
      incr kept
      continue
    }
    odb::dbSBox_destroy $box
    incr removed
  }
}
if {$removed == 0} {
  error "no via on the VDD rail at y = $rail"
}
odb::write_db $database $::env(RAIL_OUTPUT)
puts [format "Cut the VDD rail at y = %.3f um loose: removed %d vias and patches, kept %d at the ends, in %s" \
  [expr {double($rail) / [$block getDbUnitsPerMicron]}] $removed $kept $::env(RAIL_OUTPUT)]
