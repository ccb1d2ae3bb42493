# Lookup clock tree, after the builder

source $::env(COMMON_DIR)/clock_procs.tcl

# Return the half-perimeter of a list of pins, in um
proc pins_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $span]
}

# Split the loads of a clock net in two halves across the longer side of their
# box, give each half of two or more loads a buffer at its centre, and go on
# below each new buffer until every net spans at most limit um
proc split_clock_net {net limit} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 3 || [pins_span $loads] <= $limit} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set middle [expr {[llength $keyed] / 2}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set added 0
  foreach half [list [lrange $keyed 0 [expr {$middle - 1}]] [lrange $keyed $middle end]] {
    if {[llength $half] < 2} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach entry $half {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set index 0
    while {[$block findInst clock_split_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clock_split_$index]
    set output [odb::dbNet_create $block clock_split_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $buffer setPlacementStatus PLACED
    foreach entry $half {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
    }
    incr added
    incr added [split_clock_net $output $limit]
  }
  return $added
}

# Split the builder's long clock nets. The builder stops its H-tree at 15
# sinks a branch, so a branch net drove 13 leaf buffers over 66 x 78 um; routed
# on M3 and M4, it read 133 ps and 400 ps of slew at global route, and 316 ps
# of skew inside the ungated registers' tree (runs/rsd_lookup_route_3.rst).
set split 0
set long_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend long_nets $net
  }
}
foreach net $long_nets {
  incr split [split_clock_net $net 40.0]
}
puts "cts_post: $split buffers split the long clock nets"

# Balance and hang the SRAMs on the lookup's clock wire estimate, then repair
# on the common M5 estimate
source $::env(COMMON_DIR)/cts_post.tcl

# Repair again on the lookup's clock wire estimate, which global routing follows
set_wire_rc -clock -layers {M3 M4}
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
