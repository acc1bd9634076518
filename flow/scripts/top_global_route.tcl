# vertical layers
# Both FIFO macros turn their pin edges, some 520 pins each on M4, to the 15 um strip
# between them, where the word registers sit. Every pin turns onto M3 or M5 within a
# gcell or two, and the quarter of the tracks that the platform keeps back for the
# detailed router leaves the strip short on the vertical layers alone. The detailed
# router closes it with less kept back.
set_global_routing_layer_adjustment M3 $::env(VERTICAL_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5 $::env(VERTICAL_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(VERTICAL_LAYER_ADJUSTMENT)
