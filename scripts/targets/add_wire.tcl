# Signal wire for the routing-layer self-test

# Give the first signal net a straight wire on WIRE_LAYER
set database [odb::dbDatabase_create]
odb::read_db $database $::env(WIRE_INPUT)
set block [[$database getChip] getBlock]
set layer [[$database getTech] findLayer $::env(WIRE_LAYER)]
if {$layer eq "NULL"} {
  error "no layer $::env(WIRE_LAYER)"
}

# Pick a net that joins two cells
set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] >= 2} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  error "no signal net with two cell pins"
}

# Draw the wire from the first pin towards the second
lassign [[lindex [$net getITerms] 0] getAvgXY] -> x1 y1
lassign [[lindex [$net getITerms] 1] getAvgXY] -> x2 y2
# Replace the net's routed wire, if any, since a second one crashes the database
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint [expr {$x1 + 2000}] $y1
$encoder end
odb::write_db $database $::env(WIRE_OUTPUT)
puts "Added a $::env(WIRE_LAYER) wire to [$net getName] in $::env(WIRE_OUTPUT)"
