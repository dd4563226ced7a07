# Global route layers and reserve

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The partition's overflow is horizontal, on the long links across the queue.
# M4 and M6 carry no cell pin access (the only M4 pins are the few test and
# configuration ports on the west edge), so they keep a smaller reserve than
# the pin layers and the vertical layers.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# M2 carries the cells' pin access as well as horizontal through-wires, and
# the detailed route stalled on M2 end-of-line keep-out and shorts. A larger
# reserve there moves through-wires to M4 and M6.
set_global_routing_layer_adjustment M2 0.40

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
