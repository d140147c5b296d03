# Global route layers

# Keep a small reserve on M2, where the cells' pins are reached, and none
# above it. The west end of both loop fences asks for more horizontal
# tracks than the stock reserve of a quarter leaves, and the router judges
# separately how much of the die detailed routing can fill.
set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_ADJUSTMENT)
