# Slice setup repair after placement

# Repair setup with placement parasitics before the tree is built, so that
# the clock tree starts from a placement near timing closure. Hold waits for
# the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
