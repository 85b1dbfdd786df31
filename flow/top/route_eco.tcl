# Routing repair of the top

read_db $::env(TOP_ROUTED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Collect the nets of the detailed router's remaining violations
set report [open $::env(TOP_ROUTE_DRC)]
set nets {}
set violations 0
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {srcs:(.*)} $line -> sources]} {
    # Keep the names as written, with the database's escapes
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
}
close $report
puts "Route repair: $violations violations on [llength $nets] nets: $nets"
if {$violations > 0 && [llength $nets] == 0} {
  error "route_eco.tcl: $violations violations in $::env(TOP_ROUTE_DRC) name no net to route again"
}
if {[llength $nets] == 0} {
  write_db $::env(TOP_ROUTE_ECO)
  puts "Route repair: nothing to repair, $::env(TOP_ROUTE_ECO) written unchanged"
  exit
}

# Give the trunk a rule with single width on M5
# On M5 a double-width trunk wire that meets a via at a bend leaves a shape
# that is not a rectangle, which the M5 rule forbids. The rest of the trunk
# keeps double width and spacing.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set repair_rule [odb::dbTechNonDefaultRule_create $block clock_trunk_m5]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  set rule [odb::dbTechLayerRule_create $repair_rule $layer]
  if {[$layer getName] eq "M5"} {
    $rule setWidth [$layer getWidth]
    $rule setSpacing [$layer getSpacing]
  } else {
    $rule setWidth [$layer_rule getWidth]
    $rule setSpacing [$layer_rule getSpacing]
  }
}

# Route the nets again
source flow/top/route_layers.tcl
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_eco.tcl: the report names $name, which is not a net"
  }
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    $net setNonDefaultRule $repair_rule
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set iterations [expr {[info exists ::env(TOP_ROUTE_ECO_ITERATIONS)] ? $::env(TOP_ROUTE_ECO_ITERATIONS) : 64}]
detailed_route -output_drc $::env(TOP_ROUTE_ECO_DRC) -droute_end_iter $iterations -verbose 1

# Stop on violations left after the repair
set left [detailed_route_num_drvs]
if {$left > 0} {
  error "route_eco.tcl: detailed route left $left violations, see $::env(TOP_ROUTE_ECO_DRC)"
}

# Save the repaired database
write_db $::env(TOP_ROUTE_ECO)
puts "Route repair: 0 violations left, $::env(TOP_ROUTE_ECO) written"
