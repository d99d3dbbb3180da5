set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The partitions block Metal2 to Metal5, so every net of the top runs in the
# strips and channels. With the partition's adjustments (0.65 on Metal2, 0.5
# on Metal3) the placed top overflowed in 12,629 places, and with these in 119,
# most of them in the channel between the two rows of partitions.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
