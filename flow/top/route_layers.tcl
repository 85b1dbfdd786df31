# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reduce the layer capacities
# The trial route of the spine at the stock 25% on every layer used M4 at 43%,
# M2 at 34%, M3 at 32%, M6 at 23% and M5 at 17%, with no overflow in the
# spine. Less reduction on M4 to M7 draws the long buses up and leaves M2 and
# M3 to the pins of the dense merge and buffer clusters.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
