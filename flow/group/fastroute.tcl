# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Metal2 and Metal3 keep the common 0.3 reserve for pin access. Metal4 and
# Metal5 hold no cell pins, so a reserve of 0.15 is enough for their vias.
# The extra vertical tracks on Metal4 are for the corridor east of the
# SRAMs, whose upper mouth beside engine 2's pins still overflowed by 67
# edges with 0.3 on every layer.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
