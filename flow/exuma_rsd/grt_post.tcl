# Top clock trunk and repair, after global routing

source $::env(EXUMA_ROOT)/flow/common/clock_procs.tcl
source $::env(EXUMA_ROOT)/flow/exuma_rsd/clock_procs.tcl
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set pad_master BUFx4_ASAP7_75t_L
estimate_parasitics -global_routing

# Split the sinks into the launch FIFO's, on a line of their own, and the
# top's other registers
set fifo_driver [$block findInst clock_trunk_fifo_h_driver]
if {$fifo_driver eq "NULL"} {
  error "grt_post: no driver of the launch FIFO's clock line"
}
set ::fifo_sinks [clock_sinks [[$fifo_driver findITerm Y] getNet]]
set ::top_sinks {}
foreach sink [clock_sinks $port_net] {
  if {[lsearch -exact $::fifo_sinks $sink] < 0} {
    lappend ::top_sinks $sink
  }
}
set ::fifo_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_launch_fifo.* [$inst getName]]} {
    lappend ::fifo_gates $inst
  }
}
set ::partition_latency [partition_latencies]

# Pad the trunk's lines again on the global route's parasitics, and take pads
# off the top's own root where its registers came late. Padded on the
# placement's estimate, the routed trunk reached the partitions' pins 60 to
# 72 ps before the target (runs/exuma_rsd_route_7.rst). Every register aims
# at 570 ps, since the partitions' own trees spread from 69 ps before their
# mean to 29 ps after it, and all of them must lie within 500 to 600 ps.
# The target is taken late, as the arrivals here are, and the global route
# reads the trunk 55 ps slower than the extraction: on the routed layout of
# run 8 the flat check put the partitions' registers 45 to 62 ps and the
# top's 49 ps (late) before this hook's figures (runs/exuma_rsd_route_8.rst).
set ::target [expr {570.0 * 1.05 + 55.0}]

# Each FIFO gate's registers aim at their own target. In run 11 the gate of
# beat A came 55 ps after the gates of beat B and the store, both at global
# route and routed, and the port registers (both beats) spread 88 ps against
# the 58.8 ps allowed. The launch chain ends on beat A's registers too, with
# +22.9 ps of setup there at 659.5 ps (late, routed), so the gates aim 20 ps
# after the other lines rather than at them.
set ::fifo_target [expr {$::target + 20.0}]
proc trunk_need {} {
  set need [dict create]
  foreach inst {u_lookup u_bank0 u_bank1 u_bank2 u_bank3} {
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    set arrival [rise_arrival $inst/core_clk]
    dict set need $inst [expr {$::target - [dict get $::partition_latency $master] - $arrival}]
    puts [format "grt_post: %s clock pin at %.1f ps, %.1f ps short" $inst $arrival [dict get $need $inst]]
  }
  set top_mean [mean_arrival $::top_sinks]
  set fifo_mean [mean_arrival $::fifo_sinks]
  dict set need top [expr {$::target - $top_mean}]
  puts [format "grt_post: top registers at %.1f ps, launch FIFO registers at %.1f ps, target %.1f ps" \
    $top_mean $fifo_mean $::target]
  foreach gate $::fifo_gates {
    set gate_mean [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
    dict set need [$gate getName] [expr {$::fifo_target - $gate_mean}]
    puts [format "grt_post: %s registers at %.1f ps, target %.1f ps" [$gate getName] $gate_mean $::fifo_target]
  }
  return $need
}

# Drive the FIFO's leaves that come near the clock slew limit from a stronger
# buffer. Seven of the store's registers read 60.9 ps at TT in whole run 16,
# over the 60 ps limit, which is judged at TT, and 72 ps at SS. The slews
# read here are SS's, so the bound is 55 ps, with room for routing.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_drivers {}
set worst_slew 0.0
foreach sink $::fifo_sinks {
  set slew [get_property [sta::find_pin $sink] slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew < 55.0} {
    continue
  }
  set inst [$block findInst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]] && [lsearch -exact $leaf_drivers $driver] < 0} {
      lappend leaf_drivers $driver
    }
  }
}
foreach driver $leaf_drivers {
  $driver swapMaster $strong
}
if {$worst_slew < 1.0} {
  error "grt_post: the FIFO's clock slews read under 1, not in ps"
}
puts [format "grt_post: launch FIFO clock slew up to %.1f ps, %d leaf drivers made %s" $worst_slew \
  [llength $leaf_drivers] [$strong getName]]

# The pads of the top's own root, which the clock tree hook put between the
# pin and the builder's root buffer
proc top_pads {} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad_top_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  return $pads
}

# The pads ahead of a line's driver, nearest first
proc line_pads {driver} {
  set pads {}
  set net [[[[ord::get_db_block] findInst $driver] findITerm A] getNet]
  while 1 {
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      return $pads
    }
    lappend pads $pad
    set net [[$pad findITerm A] getNet]
  }
}

# The pads ahead of a FIFO gate, nearest first
proc gate_pads {gate} {
  set pads {}
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_pad_fifo_gate_* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      return $pads
    }
    lappend pads $pad
    set net [[$pad findITerm A] getNet]
  }
}

# A pad takes about 30 ps. Each line takes the need of its earliest
# partition, so that none comes after the target. The top's root only loses
# pads here: the clock tree hook padded it up to the target on the
# placement's estimate, and global routing reads its registers later.
set step_ps 30.0
for {set round 0} {$round < 3} {incr round} {
  set need [trunk_need]
  global_route -start_incremental
  set added 0
  set removed 0
  set count [expr {int(round([dict get $need top] / $step_ps))}]
  foreach pad [lrange [top_pads] 0 [expr {-$count - 1}]] {
    bypass_buffer $pad
    incr removed
  }
  set fifo_members [lmap gate $::fifo_gates {$gate getName}]
  foreach {driver members} [list clock_trunk_lookup_driver {u_lookup} clock_trunk_west_driver {u_bank0 u_bank1} \
    clock_trunk_east_driver {u_bank2 u_bank3} clock_trunk_fifo_h_driver $fifo_members] {
    set line_need [tcl::mathfunc::min {*}[lmap member $members {dict get $need $member}]]
    set count [expr {int(round($line_need / $step_ps))}]
    if {$count > 0} {
      insert_before [[$block findInst $driver] findITerm A] $count $pad_master clock_pad_$driver
      incr added $count
    } elseif {$count < 0} {
      foreach pad [lrange [line_pads $driver] 0 [expr {-$count - 1}]] {
        bypass_buffer $pad
        incr removed
      }
    }
  }

  # Pad each FIFO gate by what its line's pads left over
  set line_shift [expr {round([tcl::mathfunc::min {*}[lmap gate $fifo_members {dict get $need $gate}]] / $step_ps) * $step_ps}]
  foreach gate $::fifo_gates {
    set count [expr {int(round(([dict get $need [$gate getName]] - $line_shift) / $step_ps))}]
    if {$count > 0} {
      insert_before [$gate findITerm CLK] $count $pad_master clock_pad_fifo_gate
      incr added $count
    } elseif {$count < 0} {
      foreach pad [lrange [gate_pads $gate] 0 [expr {-$count - 1}]] {
        bypass_buffer $pad
        incr removed
      }
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_trunk.rpt
  estimate_parasitics -global_routing
  puts "grt_post: round $round, $added pads added, $removed taken out"
  if {!$added && !$removed} {
    break
  }
}
trunk_need

# Repair slew and capacitance, then setup and hold, on the global route's
# parasitics, routing the changed nets after each. The flow's own repair is
# skipped, since it would come before the trunk's padding. After the padding's
# incremental routes, repair_design stopped with EST-0104 (inconsistent
# parasitics state) until the parasitics were estimated afresh.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# The fill port's inputs stay unbuffered (place_pre.tcl). Freed for hold
# buffers, they took the rows under the lookup past their capacity, and the
# incremental route after the repair stopped with GRT-0232
# (runs/exuma_rsd_route_8.rst). A buffer for each at global route moved cells
# up to 43 um and added 4% of wire (runs/exuma_rsd_grt_4.rst).
# Repair setup to 20 ps of margin. In run 11 the FIFO's select from
# store_count to beat B went from +16.8 ps here to -21.7 ps routed.
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
trunk_need
report_worst_slack -max
report_worst_slack -min
