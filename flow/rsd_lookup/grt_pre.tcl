# Lookup global route, before the flow's own route

source $::env(COMMON_DIR)/grt_pre.tcl

# Leave 85% of each layer's tracks to the global route, not the platform's 75%.
# With the split clock nets the first global route kept 122 gcells over at 75%,
# along the crossbar pins at mid-height, and did not clear them in 30 rounds
# (runs/rsd_lookup_route_3.rst).
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.15
