# Lookup global route, before the flow's own route

source $::env(COMMON_DIR)/grt_pre.tcl

# Leave 90% of each layer's tracks to the global route, not the platform's 75%.
# At 85% the first global route kept 80 to 160 gcells over in the east band
# beside the table's copy B, where the bank multiplexer meets the table's read
# data, and did not clear them in four rounds of 30 (runs/rsd_lookup_route_4.rst).
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.10
