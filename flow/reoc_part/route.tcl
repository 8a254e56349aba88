# ----------------------------------------------------------------------
# route.tcl  reoc_part global routing layers and capacity
# ----------------------------------------------------------------------

# Signals M2 to M6 and clocks M4 to M6. The partition leaves M7 to the
# top.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
