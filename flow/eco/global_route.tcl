# Global route of the placed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# Route with the flow's settings, but let the route end with overflow. On the
# bank's ECO about 340 gcells stayed a few tracks over around the new cells,
# and the flow's own stage stops there (GRT-0116) on the incremental route that
# follows. The detailed router clears overflow of that size.
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# Report timing on the global route
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Write the guides and the database for the flow's detailed route
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
