# Routing layers for placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the placer's congestion estimate moderate. The stronger per-layer
# reserve is set just before global routing, because the placer inflates
# cells against it and packs the rest of the core.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
