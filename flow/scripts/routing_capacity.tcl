# Routing capacity at global route

# Crowded Metal2 slows detailed routing most, so global routing leaves it the
# largest share of free tracks. Half is enough: Metal2 is one of the two
# vertical layers past the row stores and into the lane channel, and 0.65
# left those places with overflow.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
