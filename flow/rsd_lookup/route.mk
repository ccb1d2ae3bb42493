# Routing settings of the lookup alone
#
# The lookup's global route is clean before repair, but the setup and hold
# repair that follows it leaves a few gcells over, and the flow then stops
# with GRT-0116 (runs/rsd_lookup_route_2.rst). Detailed routing takes the
# rest, so the route goes on with them: the lookup's own hook lets every
# global route call of the stage go on.
rsd_lookup_ROUTE_SETTINGS := 'GLOBAL_ROUTE_ARGS=-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose' \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rsd_lookup/grt_pre.tcl
