# Global routing layers and capacity

# Every east-west wire of the top runs in the spine, because over the
# partitions only M7 is free. The spine's cells stand at 45% density, so
# its horizontal layers keep more of their tracks for signals than the
# platform's adjustment of 0.25 assumes: at 0.25 the spine overflowed by 876
# tracks, at 0.15 by 147.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
