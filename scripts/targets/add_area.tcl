# Extra cell area for the utilization self-test

set database [odb::dbDatabase_create]
odb::read_db $database $::env(AREA_INPUT)
set block [[$database getChip] getBlock]
set master [$database findMaster BUFx24_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no BUFx24_ASAP7_75t_R in $::env(AREA_INPUT)"
}
set dbu [$block getDbUnitsPerMicron]

# Measure the core less the macros
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]

# Add unplaced buffers worth AREA_POINTS points of it
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil($::env(AREA_POINTS) / 100.0 * $free_area / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master "utilization_selftest_$index"
}
odb::write_db $database $::env(AREA_OUTPUT)
puts [format "Added %d BUFx24 (%.1f um2) to %.1f um2 of free core in %s" \
  $count [expr {$count * $cell_area}] $free_area $::env(AREA_OUTPUT)]
