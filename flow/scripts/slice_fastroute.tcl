# The macro pins leave on M4 and turn onto the vertical layers within a gcell or two
# of the column edge, where the platform's quarter kept for the detailed router left
# a track short on M3 or M5. The vertical layers keep less; the router still closes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
