# Lookup settings of the route stage, apart from the clock tree's so that a
# change here keeps the tree
rsd_lookup_stage_vars += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rsd_lookup/grt_pre.tcl
