set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 carries the rails and the cells' pins, so it keeps little room for routes.
# Placement sees these margins, which global routing then relaxes.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
