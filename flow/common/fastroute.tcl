# LAYER ADJUSTMENTS
# Metal2 carries most pin access, so it gets the largest reduction. Without Metal5 above it,
# Metal3 keeps the light reduction of the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
} else {
  set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
