# Keep clock nets on M4 and above, whose resistance (20 ohm/um on M4, 19 on
# M5) matches the M5 estimate that built and repaired the tree (set_wire_rc
# -clock -layer M5 in the clock tree hooks). Left free, the router took the
# lookup's leaf nets onto M3 (36 ohm/um) and M2: 375 ps of setup skew and a hold
# miss of 213 ps at global route. On M5 and M6 alone the lookup's clock nets
# overflowed those layers by 366 gcells (runs/rsd_lookup_route_1.rst).
log_cmd set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
