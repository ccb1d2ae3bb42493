# Top global route, before the flow's own route

source $::env(EXUMA_ROOT)/flow/common/grt_pre.tcl

# Let every global route call of the stage end with the overflow that the
# crossbar corner keeps, so that the top reaches detailed routing. The flow
# gives -allow_congestion to its first call only, and its later incremental
# call stopped with GRT-0116 (runs/exuma_rsd_route_2.rst).
rename global_route global_route_flow
proc global_route {args} {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  global_route_flow {*}$args
}
