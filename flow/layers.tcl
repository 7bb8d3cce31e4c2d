# Routing layers and global-routing capacity, shared by placement and every routing stage
#
# Signals use M2 to M7 and clock nets M4 to M7; M8 and M9 carry the supply mesh.
# ROUTE_LAYER_ADJUSTMENTS gives the share of each layer's tracks that the global router keeps back
# for the detailed router, as pairs of layer and fraction.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
