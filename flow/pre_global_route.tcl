# ROUTING RESOURCES
# Each level's config gives the share of each layer's tracks that global routing keeps back, as
# pairs of layer and share.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer share } $::env(ETE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
