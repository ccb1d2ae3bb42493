# Top global route, before the flow's own route

source $::env(EXUMA_ROOT)/flow/common/grt_pre.tcl

# Leave 90% of the vertical layers' tracks to the global route. Every bit of the
# launch chain crosses Hm in channel LAUNCH, since banks 2 and 3 both end on
# their east edges: 576 wires and the FIFO's control in 11.922 um, against 765
# tracks on M3, M5 and M7, about 730 past the supply straps. The platform's 25%
# leaves 548 (runs/exuma_rsd_grt_2.rst).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10
