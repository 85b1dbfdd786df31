# South pin moved out of its channel, for the pin self-test

set database [odb::dbDatabase_create]
odb::read_db $database $::env(PIN_INPUT)
set block [[$database getChip] getBlock]

# Move scan_en's pin west, under the south row's second slice
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} {
  error "no port scan_en"
}
set shift [expr {round($::env(PIN_MOVE_UM) * [$block getDbUnitsPerMicron])}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x1 [expr {[$box xMin] - $shift}]
    set x2 [expr {[$box xMax] - $shift}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    puts [format "Moved scan_en to x = %.3f um" [expr {double($x1) / [$block getDbUnitsPerMicron]}]]
  }
}
odb::write_db $database $::env(PIN_OUTPUT)
