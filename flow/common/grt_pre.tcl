# Keep clock nets on M5 and above, where the tree was built and repaired
# (set_wire_rc -clock -layer M5 in the clock tree hooks). Left free, the router
# took the lookup's leaf nets onto M3 and M4, and a 300 um leaf wire there read
# 237 ps at SS against 78 ps when the tree was built: 375 ps of setup skew and
# a hold miss of 213 ps at global route (runs/rsd_lookup_route_1.rst).
log_cmd set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
