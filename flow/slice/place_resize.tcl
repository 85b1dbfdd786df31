# Slice fanout limit for placement repair

# Limit the fanout of every net that placement repair buffers. Without it
# repair_design left BUFx10 buffers with 54 loads spread over tens of um,
# whose routed edges reached 379 ps at SS against the 320 ps limit (slice-8,
# signoff-3), although their placement estimate had passed.
set_max_fanout 24 [current_design]
