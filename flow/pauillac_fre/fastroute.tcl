# Top global-routing layers

# Over the slices, which block M1 to M5, M6 is the top's only horizontal
# layer below the grid (the requirements keep the top's signals on M1 to M7),
# and about 1,700 bus nets cross the slice next to the centre on each side.
# M6 there carries long straight runs with no pin access, so it keeps 95% of
# its tracks for global routing; the other layers keep the platform's 75%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
