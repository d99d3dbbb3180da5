set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The partitions block Metal2 to Metal5, so every net of the top runs in the
# strips and channels. With the partition's adjustments (0.65 on Metal2, 0.5
# on Metal3) the placed top overflowed in 12,629 places, most where the router
# was pushed across a partition, and with 0.3, 0.3 and 0.1 the placed top
# routed clean. The clock trees and hold buffers then took the channels'
# crossing, where 0.3 left 72 overflows, so Metal2 and Metal3 keep 0.2.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
