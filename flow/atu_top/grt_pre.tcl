# Routing capacity
# Each layer's share kept back from the global router, as layer and value
# pairs.
foreach {layer value} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $value
}
