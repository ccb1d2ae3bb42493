# Lookup settings of the route stage, apart from the clock tree's so that a
# change here keeps the tree
rsd_lookup_stage_vars += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rsd_lookup/grt_pre.tcl
# Repair after global routing is skipped: at 90% the first global route ends
# with no overflow, but hold repair there (-149 ps, 2,340 endpoints) added 4%
# of area and the incremental route stopped with GRT-0116
# (runs/rsd_lookup_route_4.rst). The routed database is repaired by ECO.
rsd_lookup_stage_vars += SKIP_INCREMENTAL_REPAIR=1
