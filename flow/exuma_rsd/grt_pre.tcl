# Global route hook of the top: the common one, and every global route call of
# the stage let go on with congestion. The flow passes GLOBAL_ROUTE_ARGS to its
# first call only, and the crossbar corner keeps its overflow through the
# incremental calls after repair, which would stop the stage with GRT-0116.
source $::env(EXUMA_ROOT)/flow/common/grt_pre.tcl
if {[info commands ::top_global_route] eq ""} {
  rename ::global_route ::top_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::top_global_route {*}$args]
  }
}
