# Keep clock nets off M2, the most resistive routing layer (46 ohm/um against
# the 19 ohm/um of M5, on which the clock tree hooks estimate the tree with
# set_wire_rc -clock -layer M5). Left free, the router took the lookup's leaf
# nets onto M2 and M3: 375 ps of setup skew and a hold miss of 213 ps at global
# route. On M5 and M6 alone, and on M4 to M6, the lookup's vertical clock
# segments had only M5 and overflowed it by 347 gcells
# (runs/rsd_lookup_route_1.rst), so M3 stays open to them.
log_cmd set_routing_layers -clock M3-$::env(MAX_ROUTING_LAYER)
