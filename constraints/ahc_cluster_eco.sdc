# Cluster top constraints, ECO revision

# Read the base revision's constraints
source [file join [file dirname [info script]] ahc_cluster.sdc]

# Fabric ports in func
# The fabric router's final budgets leave 625 ps outside the block in both
# directions. Each port keeps the clock and reference pin of the base
# constraints, so only the maximum delay is replaced.
if {$SIGNOFF_MODE eq "func"} {
  set_input_delay {*}$core_outside -max 625 $fabric_inputs
  set_output_delay {*}$core_outside -max 625 $fabric_outputs
}
