# Routing capacity
# At the platform's 25% the global router left four to eight gcell edges one
# track short, at the mouths of the pair channels, beside the directory and
# at the south pins, where the detailed router still closed without a
# violation. At 20% on every layer it ends with none.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
