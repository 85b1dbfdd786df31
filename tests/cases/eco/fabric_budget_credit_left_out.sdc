# Cluster top constraints, ECO revision, with the response credit inputs left at the base budget

# Read the base revision's constraints
source constraints/ahc_cluster.sdc

# Fabric ports in func
# Only the request inputs are raised here, so fab_rsp0_credit and
# fab_rsp1_credit keep 475 ps, which the budget check must find.
if {$SIGNOFF_MODE eq "func"} {
  set_input_delay {*}$core_outside -max 625 [get_ports {fab_req*_valid fab_req*_flit[*]}]
  set_output_delay {*}$core_outside -max 625 $fabric_outputs
}
