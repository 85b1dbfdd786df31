# Widened channel for the channel self-test

# Move the second slice of the south row east by MOVE_UM.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(MOVE_INPUT)
set block [[$database getChip] getBlock]
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ahc_slice"} {
    lappend south [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $south] == 0} {
  error "no ahc_slice instance in $::env(MOVE_INPUT)"
}
set south [lsort -integer -index 1 [lsort -integer -index 0 $south]]
set bottom [lindex $south 0 0]
set row [lsearch -all -inline -index 0 $south $bottom]
set inst [lindex $row 1 2]
set step [expr {round($::env(MOVE_UM) * [$block getDbUnitsPerMicron])}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $step}] $y
odb::write_db $database $::env(MOVE_OUTPUT)
puts "Moved [$inst getName] east by $::env(MOVE_UM) um in $::env(MOVE_OUTPUT)"
