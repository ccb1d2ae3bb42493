# Top global route, before the flow's own route

source $::env(EXUMA_ROOT)/flow/common/grt_pre.tcl

# Skip the stage's incremental global routes, so that the top reaches detailed
# routing with the overflow that the crossbar corner keeps. With repair skipped
# and no power recovery, nothing changes after the first call. An incremental
# call stopped with GRT-0116 on the overflow, and with congestion allowed it
# left no routes, so that the parasitics estimate stopped with EST-0005
# (runs/exuma_rsd_route_2.rst).
rename global_route global_route_flow
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    puts "grt_pre: global_route $args skipped"
    return
  }
  global_route_flow {*}$args
}
