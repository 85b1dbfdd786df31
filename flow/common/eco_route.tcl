# ECO detailed route with pins that the router could not reach

read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Take the wires off the nets of those pins
# On an ECO the router can stop with DRT-1231 on a pin of a net that the ECO
# did not touch. Routed again from its guide, the net gets new access points.
global_route -start_incremental
set unrouted 0
set file [open $::env(ECO_ROUTE_PINS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  if {$name eq ""} {
    continue
  }
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route.tcl: no cell $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts "ECO route: [$net getName] of $name routed again"
}
global_route -end_incremental
puts "ECO route: $unrouted nets without wires"

# Route
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 40}]
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $iterations -verbose 1

# Stop on violations left, and keep that database apart from the output
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set kept [file rootname $::env(ECO_ROUTE_OUTPUT)]_violations.odb
  write_db $kept
  error "eco_route.tcl: detailed route left $violations violations, see $::env(ECO_ROUTE_DRC) and $kept"
}
write_db $::env(ECO_ROUTE_OUTPUT)
puts "ECO route: $::env(ECO_ROUTE_OUTPUT) written"
