# Lookup clock tree, before the builder

source $::env(COMMON_DIR)/cts_pre.tcl

# Estimate the clock wires on M3 and M4, where global routing puts the lookup's
# branch and leaf nets. On the common M5 estimate, a branch net of 14 loads over
# 66 x 88 um read 65 ps at the tree and 222 ps at global route, and the gated
# groups' mean arrivals spread from 421-461 ps to 427-570 ps
# (runs/rsd_lookup_route_3.rst).
set_wire_rc -clock -layers {M3 M4}
