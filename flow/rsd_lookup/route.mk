# Lookup settings of the route stage, apart from the clock tree's so that a
# change here keeps the tree
rsd_lookup_stage_vars += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rsd_lookup/grt_pre.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rsd_lookup/grt_post.tcl
# The flow's own repair after global routing is skipped: the lookup's hook
# first balances the gated groups on the global route's parasitics, then
# repairs (runs/rsd_lookup_route_5.rst). Before that balancing, hold repair
# there (-149 ps, 2,340 endpoints) added 4% of area and the incremental route
# stopped with GRT-0116 (runs/rsd_lookup_route_4.rst).
rsd_lookup_stage_vars += SKIP_INCREMENTAL_REPAIR=1
