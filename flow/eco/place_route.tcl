# Functional ECO: placement and route of the changed logic

# Place each new cell at the mean of the cells it is wired to, over a few
# rounds, so that cells wired only to new cells follow their neighbours. Clock,
# scan and other wide nets are left out.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set positions [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        } elseif {[dict exists $is_new $other_inst]} {
          if {![dict exists $positions $other_inst]} {
            continue
          }
          lassign [dict get $positions $other_inst] x y
        } else {
          lassign [center [$other_inst getBBox]] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [center [$bterm getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {[dict exists $positions $inst]} {
    lassign [dict get $positions $inst] x y
  } else {
    lassign [center $core] x y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Repair the slew, capacitance and timing of the changed logic on placement
# parasitics. The copied gates come at the smallest size, and one frozen net
# (the bank's reset) fed them with 207 fF against 46 fF. The resizer cannot
# buffer a net with a load that is marked untouchable, so every cell is open
# to it, and a frozen cell that it gives another width gets its own master
# back afterwards, since a wider cell would overlap its locked neighbours.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set frozen_masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    dict set frozen_masters $inst [$inst getMaster]
  }
}

# Keep repair to the nets that the change touched. On placement estimates it
# also buffered long frozen nets that are routed and timed well, and at the
# top the new pieces of two such nets found no clean route through LAUNCH.
set touched_nets $rewired_nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
set untouched_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}
progress "kept repair off [llength $untouched_nets] nets that the change did not touch"

estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach net $untouched_nets {
  $net setDoNotTouch 0
}
set swapped 0
set restored 0
foreach inst [$block getInsts] {
  if {[dict exists $frozen_masters $inst]} {
    set master [dict get $frozen_masters $inst]
    if {[$inst getMaster] ne $master} {
      if {[[$inst getMaster] getWidth] != [$master getWidth]} {
        $inst swapMaster $master
        incr restored
      } else {
        incr swapped
      }
    }
  } elseif {![dict exists $is_new $inst]} {
    lappend new_cells $inst
    dict set is_new $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set rewired_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
progress "repaired the changed logic: [llength $new_cells] new cells with the buffers, $swapped frozen cells swapped at the same width, $restored given their own size back"

# Legalize the new cells with every frozen cell locked. A site of padding on
# each side leaves the router room to reach their pins under the held wires.
set_placement_padding -instances [lmap inst $new_cells {sta::find_instance [$inst getName]}] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
progress "locked [llength $locked] frozen cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves {}
foreach inst $new_cells {
  lassign [center [$inst getBBox]] x y
  if {[dict exists $positions $inst]} {
    lassign [dict get $positions $inst] wanted_x wanted_y
    lappend moves [expr {abs($x - $wanted_x) + abs($y - $wanted_y)}]
  }
}
if {[llength $moves]} {
  progress [format "placed %d new cells, legalized up to %.2f um from their estimates" \
    [llength $new_cells] [ord::dbu_to_microns [tcl::mathfunc::max {*}$moves]]]
}

# Record the clock source of every frozen register
set branches [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend branches [eco::clock_source [$inst findITerm CLK]] $inst
  }
}

# Return the port at the root of a patched clock source
proc clock_root {source} {
  while {[lindex $source 0] eq "gate"} {
    set source [eco::clock_source [[$::netlist findInst [lindex $source 1]] findITerm CLK]]
  }
  return [lindex $source 1]
}

# Return the frozen register on a branch nearest to a cell, keeping to those
# that a chain passes when asked
proc nearest_on {candidates inst {chained 0}} {
  lassign [center [$inst getBBox]] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    if {$chained && ![dict exists $::chained [$other getName]]} {
      continue
    }
    lassign [center [$other getBBox]] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Hang a clock pin on the leaf of its branch nearest to it, or on a new clock
# gate's output
set leaves_used {}
proc hang_clock {inst patched_inst} {
  set source [eco::clock_source [$patched_inst findITerm CLK]]
  if {[lindex $source 0] eq "gate"} {
    set patched_gate [$::netlist findInst [lindex $source 1]]
    if {[dict exists $::copies $patched_gate]} {
      move_pin [$inst findITerm CLK] [[[dict get $::copies $patched_gate] findITerm GCLK] getNet]
      lappend ::leaves_used [list [$inst getName] "new gate [lindex $source 1]"]
      return
    }
  }
  if {![dict exists $::branches $source]} {
    error "eco: no frozen register hangs on the clock branch $source that [$inst getName] needs"
  }
  set neighbour [nearest_on [dict get $::branches $source] $inst]
  set leaf [[$neighbour findITerm CLK] getNet]
  move_pin [$inst findITerm CLK] $leaf
  lappend ::leaves_used [list [$inst getName] "[$leaf getName], beside [$neighbour getName]"]
}
foreach pair $new_sequential {
  hang_clock {*}$pair
}
foreach name $clock_changed {
  hang_clock [dict get $frozen_cells $name] [dict get $patched_cells $name]
}
progress "hung [llength $leaves_used] clock pins on existing leaves"

# Join each new flop to the chain of the nearest chained register of its
# clock domain, after that register, and give it that register's scan enable
set insertions {}
foreach pair $new_sequential {
  lassign $pair inst patched_inst
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [eco::clock_source [$patched_inst findITerm CLK]]
  set root [clock_root $source]
  set candidates [expr {[dict exists $branches $source] ? [dict get $branches $source] : {}}]
  set neighbour [nearest_on $candidates $inst 1]
  if {$neighbour eq ""} {
    set candidates {}
    dict for {branch members} $branches {
      if {[clock_root $branch] eq $root} {
        lappend candidates {*}$members
      }
    }
    set neighbour [nearest_on $candidates $inst 1]
  }
  if {$neighbour eq ""} {
    error "eco: no chained register on $root for [$inst getName]"
  }
  lassign [chain_place [$neighbour getName]] chain index
  set next [root_pin [chain_successor $chain $index]]
  set output_net [[$inst findITerm QN] getNet]
  if {[string match *dbBTerm* $next]} {
    set port_net [$next getNet]
    set others [new_net]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $others
    }
    [$inst findITerm SI] connect $others
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    dict set rewired_nets [$output_net getName] 1
    odb::dbNet_destroy $output_net
    dict set rewired_nets [$port_net getName] 1
    dict set rewired_nets [$others getName] 1
  } else {
    [$inst findITerm SI] connect [$next getNet]
    move_pin $next $output_net
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$inst getName]]
  dict set chained [$inst getName] 1
  lappend insertions [list [$inst getName] $chain [$neighbour getName]]
}
progress "joined [llength $insertions] flops to scan chains"

progress [format "cells added %d, removed %d (%d registers and %d swept gates), %d clock pins rehung, %d endpoints rewired" \
  [llength $new_cells] [expr {[llength $removed_names] + [llength $swept]}] [llength $removed_names] [llength $swept] \
  [llength $leaves_used] [llength $changed]]

# Route where ECO_ROUTE_MODE is kept or guided. Kept: every wire whose net
# keeps its pins stays, and the detailed router routes the changed nets and
# reworks kept wires where they meet. Guided: every wire goes, and the
# detailed router routes the whole block again, the unchanged nets along the
# frozen layout's own guides. On the bank, kept wires left 6,661 violations
# after six rounds, falling by a few hundred a round, and a new global route
# of every net lost the frozen timing (runs/eco_3.rst, runs/eco_2.rst).
if {$::env(ECO_ROUTE_MODE) in {kept guided}} {
  # Route the changed nets globally
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  progress "incremental global route done"

  # Attach the wires of nets that keep their pins, cells and footprints, and
  # destroy the others
  set destroyed_wires 0
  set kept_wires 0
  dict for {name wire} $detached_wires {
    set net [$block findNet $name]
    set changed [expr {$net eq "NULL" || [dict get $frozen_net_pins $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $frozen_footprints $inst_name] ||
            [dict get $frozen_footprints $inst_name] ne [cell_footprint [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed || $::env(ECO_ROUTE_MODE) eq "guided"} {
      odb::dbWire_destroy $wire
      incr destroyed_wires
    } else {
      $wire attach $net
      incr kept_wires
    }
  }
  set cut_nets [destroy_wires_cut_at_pins $block]
  progress "kept $kept_wires wires, destroyed $destroyed_wires and [llength $cut_nets] cut on a gcell line at a pin"

  # Route the nets without a wire, and let the router rework kept wires
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set_thread_count $::env(NUM_CORES)
  detailed_route {*}$route_arguments
  progress "detailed route done"

  # Repair antennas that new wires break
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    destroy_wires_cut_at_pins $block
    detailed_route {*}$route_arguments
    incr antenna_rounds
    progress "antenna round $antenna_rounds done"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
  }
}

# Route the whole block again where ECO_ROUTE_MODE is full, in the flow's
# own route stage: take every signal wire out and write the placed database.
# Held wires left thousands of violations around the bank's 4,116 new cells
# (runs/eco_1.rst).
if {$::env(ECO_ROUTE_MODE) eq "full"} {
  set destroyed_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed_wires
    }
    $net clearGuides
  }
  progress "took out the wires of $destroyed_wires nets for the flow's route stage"

  # Take the clock nets' spacing rule off. Around the bank's new cells about
  # 300 gcells stayed one track over, and the global router then took the rule
  # off one clock net per 30 rounds, three minutes each.
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  progress "took the non-default rule off $ruled clock nets"
}

# Route only the changed nets around the held wires of the others
if {$::env(ECO_ROUTE_MODE) eq "held"} {
  # Take the wires of the rewired nets and of the new cells' nets out of the
  # layout
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set rewired_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set destroyed_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $rewired_nets [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed_wires
    }
  }
  progress "destroyed the wires of $destroyed_wires nets, [dict size $rewired_nets] nets touched"

  # Hold every other routed net as a special net with its wire as fixed shapes,
  # so that the routers see it as a blockage and route only the changed nets. A
  # detailed route over the whole routed block took half an hour a pass and
  # reworked nets that the ECO did not touch. Each held wire is kept and goes
  # back in place after the route. A wire on M1 or M2 over a new cell would
  # short the cell's own metal, which the router does not see under a held
  # wire, so such a net keeps its wire unheld and the router may rework it.
  # Routed again from nothing, such nets left most of the 150 violations of
  # the top's first ECO in LAUNCH.
  set new_boxes [dict create]
  set bin [ord::microns_to_dbu 2.0]
  set clearance [ord::microns_to_dbu 0.05]
  foreach inst $new_cells {
    set box [$inst getBBox]
    set cell_box [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    for {set column [expr {[lindex $cell_box 0] / $bin}]} {$column <= [lindex $cell_box 2] / $bin} {incr column} {
      for {set row [expr {[lindex $cell_box 1] / $bin}]} {$row <= [lindex $cell_box 3] / $bin} {incr row} {
        dict lappend new_boxes [list $column $row] $cell_box
      }
    }
  }
  proc over_new_cell {x1 y1 x2 y2} {
    for {set column [expr {$x1 / $::bin}]} {$column <= $x2 / $::bin} {incr column} {
      for {set row [expr {$y1 / $::bin}]} {$row <= $y2 / $::bin} {incr row} {
        if {![dict exists $::new_boxes [list $column $row]]} {
          continue
        }
        foreach box [dict get $::new_boxes [list $column $row]] {
          lassign $box left bottom right top
          if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set low_layers {M1 M2}
  set held [dict create]
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set over 0
    foreach shape [eco::wire_shapes $wire] {
      lassign $shape layer via
      set layers [expr {$via ne "" ? [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] : [list [$layer getName]]}]
      if {[llength [lmap name $layers {expr {$name in $low_layers ? $name : [continue]}}]] &&
          [over_new_cell {*}[lrange $shape end-3 end]]} {
        set over 1
        break
      }
    }
    if {$over} {
      lappend crossing [$net getName]
      continue
    }
    dict set held $net [eco::hold $net]
  }
  progress "held [dict size $held] routed nets as fixed shapes, leaving [llength $crossing] that cross new cells to the router"

  # Route the changed nets
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  eco::route_free_nets $block $drc_report $::env(ECO_ROUTE_ITERATIONS)
  progress "detailed route done"

  # Count the violations left, apart from those among held wires alone, which
  # are the frozen route's own
  set violations 0
  set own 0
  foreach violation [eco::read_violations $drc_report] {
    incr violations
    foreach name [lindex $violation 1] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $held $net]} {
        incr own
        break
      }
    }
  }
  progress "$violations routing violations left, $own of them on routed nets, see $drc_report"

  # Put the held nets back as they were, and keep the tiles that the routed
  # nets reach for the repair rounds
  set tiles [dict create]
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      eco::add_tiles tiles [$net getWire]
      incr rerouted
    }
  }
  eco::release $held
  eco::write_tiles $::env(RESULTS_DIR)/eco_tiles.txt $tiles
  progress "put back the wires of [dict size $held] held nets; $rerouted nets routed, over [dict size $tiles] tiles of 20 um"

  # Check antennas and the route. The kit has no antenna rules, so a violation
  # here means a rule that the flow does not know.
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
  if {$antenna_violations} {
    error "eco: $antenna_violations antenna violations, see $::env(REPORTS_DIR)/eco_antennas.log"
  }
  if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
  }
}

# Fill the rows again, unless the route stage does, and tie the supplies
# with the grid's rules
if {$::env(ECO_ROUTE_MODE) ne "full"} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
report_design_area

# Write the list of changes
set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
foreach pin $rewired_pins {
  puts $report "rewired [join $pin { to }]"
}
foreach end $changed {
  puts $report "endpoint [join $end /]"
}
foreach inst $new_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_names {
  puts $report "removed register $name"
}
foreach name $swept {
  puts $report "swept $name"
}
foreach leaf $leaves_used {
  puts $report "clock [join $leaf {: }]"
}
foreach insertion $insertions {
  lassign $insertion name chain neighbour
  puts $report "chain $chain $name after $neighbour"
}
close $report

# Write the scan chains, the routed database and its constraints for the final stage
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  puts $chain_list "chain $chain scan_in\[$chain\] [llength $flops] flops, output QN inverted at each"
  foreach flop $flops {
    puts $chain_list "  $flop"
  }
}
close $chain_list
write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
progress "wrote $::env(RESULTS_DIR)/5_eco.odb"
