# Clock nets route on M4 to M7, where the tree was built for M5 wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Capacity held back per layer. M2 carries the cells' pin access, so the
# global routes leave it more room and take long wires up to M5 to M7, which
# the stock 0.25 on every layer leaves almost empty.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
