# ----------------------------------------------------------------------
# route.tcl  reoc_top global routing layers and capacity
# ----------------------------------------------------------------------

# Signals M2 to M7 and clocks M4 to M7. Over the partitions only M7 is
# free, so the channels carry every east-west wire.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
