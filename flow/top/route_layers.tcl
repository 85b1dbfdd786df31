# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reduce the layer capacities
# Trial routes of the placed spine showed no overflow in the spine with 25%
# on every layer, but M4 carried three times the demand of M6. A larger
# reduction on M4 and a smaller one on M6 move the long buses to M6, whose
# wider pitch has lower resistance, and M2 keeps room for pin access in the
# dense merge and buffer clusters.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
