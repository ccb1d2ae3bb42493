# Top global route, before the flow's own route

source $::env(EXUMA_ROOT)/flow/common/grt_pre.tcl

# Give the global route every track of the vertical layers. All 576 bits of
# the launch chain cross Hm in LAUNCH, 11.922 um wide. With 10% held back, the
# route sent 381 nets round bank 2 or 3 through V, up to 1,150 um long
# (runs/exuma_rsd_grt_3.rst).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M7 0.0
