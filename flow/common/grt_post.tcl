# Global route, after the flow's own route

source $::env(REPO_ROOT)/flow/common/clock_procs.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# The balance buffers right above a clock pin, nearest first, as far as each
# drives only the next one
proc balance_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while 1 {
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match clock_balance_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The pin at which each group's balance chain ends: the gate's or the branch
# buffer's input, or the ungated registers' branch
proc group_pins {net} {
  set pins [dict create]
  foreach gate [dict keys [gate_groups $net]] {
    if {$gate eq ""} {
      set load [ungated_branch $net]
      if {$load ne ""} {
        dict set pins "" $load
      }
    } else {
      dict set pins $gate [group_pin $gate]
    }
  }
  return $pins
}

# Balance the gated groups again on the global route's parasitics. The tree was
# balanced on estimated wires, and its branch nets read up to 190 ps slower on
# the routed layout, which global routing already showed within 20 ps
# (runs/rsd_lookup_route_5.rst). Each group's mean moves to the lowest common
# arrival that the chains allow, by taking out or adding chain buffers of
# about 24 ps each.
set step_ps 24.0
for {set round 0} {$round < 3} {incr round} {
  set groups [gate_groups $clock_net]
  set pins [group_pins $clock_net]
  set means [dict create]
  set floor -1e9
  dict for {gate sinks} $groups {
    if {![dict exists $pins $gate]} {
      continue
    }
    set mean [mean_arrival $sinks]
    set chain [balance_chain [dict get $pins $gate]]
    dict set means $gate $mean
    set floor [expr {max($floor, $mean - $step_ps * [llength $chain])}]
  }
  set values [dict values $means]
  puts [format "grt_post: round %d, %d groups from %.1f to %.1f ps, common arrival %.1f ps" $round \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $floor]

  global_route -start_incremental
  set removed 0
  set added 0
  dict for {gate mean} $means {
    set count [expr {int(round(($mean - $floor) / $step_ps))}]
    set pin [dict get $pins $gate]
    if {$count > 0} {
      foreach inst [lrange [balance_chain $pin] 0 [expr {$count - 1}]] {
        bypass_buffer $inst
        incr removed
      }
    } elseif {$count < 0} {
      insert_before $pin [expr {-$count}] BUFx12_ASAP7_75t_L clock_balance
      incr added [expr {-$count}]
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  estimate_parasitics -global_routing
  puts "grt_post: round $round, $removed chain buffers taken out, $added added"
  if {!$removed && !$added} {
    break
  }
}

# Measure the registers' mean arrival after balancing
lassign [register_arrival $block] count register_mean
puts [format "grt_post: %d registers, mean clock arrival %.1f ps" $count $register_mean]

# Hang each SRAM's clock buffer again, 60 ps before the registers' new mean.
# The buffers were fed at the tree on estimated wires, and the balancing
# above moves the registers, so the SRAMs of the routed lookup led by 65 to
# 118 ps (Partition clock trees 2).
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
set correction [dict create]
foreach name $srams {
  dict set correction $name 0.0
}
set target [expr {$register_mean - 60.0}]
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  set predictions [dict create]
  foreach name $srams {
    set buffer [$block findInst ${name}_clock_buffer]
    if {$buffer eq "NULL"} {
      error "grt_post: $name has no clock buffer of its own"
    }
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    set drivers [ungated_drivers $clock_net]
    lassign [best_source $drivers $pin_x $pin_y [expr {$target - [dict get $correction $name]}]] source predicted
    [$buffer findITerm A] connect $source
    $buffer setDoNotTouch 1
    dict set predictions $name $predicted
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_srams.rpt
  estimate_parasitics -global_routing
  foreach name $srams {
    set arrival [rise_arrival $name/clk]
    dict set correction $name [expr {[dict get $correction $name] + $arrival - [dict get $predictions $name]}]
    puts [format "grt_post: round %d, %s/clk at %.1f ps, %.1f ps before the registers' mean" \
      $round $name $arrival [expr {$register_mean - $arrival}]]
  }
}

# Repair slew and capacitance, then setup and hold, on the global route's
# parasitics, routing the changed nets after each. After the balancing rounds,
# repair_design stopped with EST-0104 (inconsistent parasitics state), which a
# new estimate cleared (runs/rsd_lookup_route_5.rst). Should that not do, an
# empty incremental route is tried before the step gives up.
proc repair_step {command} {
  if {![catch {uplevel 1 $command} message]} {
    return
  }
  puts "grt_post: $command stopped ($message), estimating the parasitics again"
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {![catch {uplevel 1 $command} message]} {
    return
  }
  puts "grt_post: $command stopped again ($message), after an empty incremental route"
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  uplevel 1 $command
}
repair_step repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_step repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
