# ==============================================================================
# grt_pre.tcl : routing layers and capacity before global routing
# ==============================================================================

# The floorplan applied the platform's layers and adjustment. The level's
# own routing settings replace them here, where global routing reads them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
