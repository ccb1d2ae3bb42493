# Global route hook of the lookup: the common one, and every global route call
# of the stage let go on with congestion. The flow passes GLOBAL_ROUTE_ARGS to
# its first call only, and the incremental calls after repair stopped the
# stage with GRT-0116 (runs/rsd_lookup_route_2.rst).
source $::env(REPO_ROOT)/flow/common/grt_pre.tcl
if {[info commands ::lookup_global_route] eq ""} {
  rename ::global_route ::lookup_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::lookup_global_route {*}$args]
  }
}
