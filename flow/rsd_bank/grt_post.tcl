# Bank global route, after the flow's own route

source $::env(COMMON_DIR)/grt_post.tcl

# Route every net again from the repaired placement, resistance-aware. The
# incremental routes after the hold repair gave three chain output nets
# detours of over 100 um on M2 and M3 (-319.94 ps), where a new
# resistance-aware route of the same database read -78.49 ps and a plain one
# -88.69 ps (runs/partitions_closure_8.rst).
global_route -resistance_aware -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reroute.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
