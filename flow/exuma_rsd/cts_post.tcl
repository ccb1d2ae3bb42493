# Top clock tree, after the builder

source $::env(EXUMA_ROOT)/flow/common/clock_procs.tcl
source $::env(EXUMA_ROOT)/flow/exuma_rsd/clock_procs.tcl
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMax]]

# Every core_clk register and macro is clocked 500 to 600 ps after the pin at
# SS, and the port registers 560 to 600 ps, so the top's registers and the
# partitions' mean aim at 570 ps. This leaves room for routing, and for the
# 5 to 7 ps that legalizing the new buffers added to the top's registers.
# The arrivals read here are late ones, with the 5% derate, while the flat
# check takes the mean of early and late, so the target is taken late too.
set ::target [expr {570.0 * 1.05}]
set pad_master BUFx4_ASAP7_75t_L

set ::partition_latency [partition_latencies]

# Take out the builder's delay buffers and balance the clock gates' branches
# of both clocks
remove_delay_buffers

# The launch FIFO's clock gates sit at the far end of channel LAUNCH, and the
# builder's tree reached them at 502 ps, which with their own 185 ps branches
# set the whole top 100 ps over the target (runs/exuma_rsd_cts_1.rst). They
# come off the builder's tree here and hang on a trunk line of their own.
set ::fifo_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_launch_fifo.* [$inst getName]]} {
    lappend ::fifo_gates [$inst findITerm CLK]
  }
}
if {![llength $::fifo_gates]} {
  error "cts_post: no clock gate of the launch FIFO"
}
set fifo_sinks {}
foreach iterm $::fifo_gates {
  $iterm disconnect
  lappend fifo_sinks {*}[clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
}
puts "cts_post: [llength $::fifo_gates] launch FIFO clock gates taken off the builder's tree, [remove_dead_clock_buffers] buffers freed"

# Rebuild each FIFO gate's tree along LAUNCH from places of at most 25 um
foreach iterm $::fifo_gates {
  set gate [$iterm getInst]
  puts "cts_post: [$gate getName] drives [strip_tree $gate 25.0 BUFx12_ASAP7_75t_L] places along LAUNCH"
}
lassign [[[lindex $::fifo_gates 0] getInst] getLocation] fifo_x fifo_y
set fifo_x [ord::dbu_to_microns $fifo_x]
set fifo_y [ord::dbu_to_microns $fifo_y]

# Split the leaves of the top's own registers that span more than 40 um
puts "cts_post: [split_wide_leaves $port_net 40.0 BUFx12_ASAP7_75t_L] buffers for the places of wide leaves"

estimate_parasitics -placement
balance_leaves $port_net BUFx12_ASAP7_75t_L
balance_clock_gates $port_net
balance_clock_gates [[$block findBTerm fabric_clk] getNet]

# Pad the top's own tree at its root until its registers reach the target
set top_sinks [clock_sinks $port_net]
set top_mean [mean_arrival $top_sinks]
puts [format "cts_post: %d top registers at %.1f ps after the builder" [llength $top_sinks] $top_mean]
# The pad goes beside the tree's root buffer, so that the port still drives
# the long wire to it as the builder planned
set root [[lindex [$port_net getITerms] 0] getInst]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
lassign [$root getLocation] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]
set top_root $port_net
for {set round 0} {$round < 6 && $top_mean < $::target - 10.0} {incr round} {
  set count [expr {max(1, int(($::target - $top_mean) / 25.0))}]
  set top_root [insert_chain $top_root $count $pad_master clock_pad_top [expr {$root_x - 1.0}] [expr {$root_y + 1.0 + 4.0 * $round}] 0.0 1.0]
  estimate_parasitics -placement
  set top_mean [mean_arrival $top_sinks]
  puts [format "cts_post: %d more pad buffers, top registers at %.1f ps" $count $top_mean]
}

# Where the top's registers are later than the target, the partitions aim at
# them, so that the block's skew stays small
if {$top_mean > $::target} {
  set ::target $top_mean
  puts [format "cts_post: the top's registers are at %.1f ps, and the partitions aim at them" $top_mean]
}

# Trunk to the partitions: from the pin up channel V to Hm, then along Hm in
# three lines, to banks 0 and 1, to banks 2 and 3 and to the launch FIFO, and
# from the pin along the south channel and up X to the lookup, with a
# repeater about every 90 um, so that each line can be padded alone
proc pin_location {inst_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts_post: $inst_name/core_clk has no shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
lassign [pin_location u_bank0] west_x hm_y
lassign [pin_location u_bank2] east_x
lassign [pin_location u_lookup] lookup_x lookup_y
set trunk_x [expr {$port_x - 3.0}]

proc add_driver {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Run a buffered line from a net to (x, y) along one axis, and return the
# net of its last buffer. Its repeaters are SLVT, because a stage is mostly
# the buffer's own delay: a BUFx12 LVT stage of 85 um took 53 ps at SS, 40 of
# them in the cell, and a BUFx16f SLVT stage 40, 26 of them in the cell.
proc add_line {net name from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / 90.0)))}]
  set step_x [expr {($to_x - $from_x) / $count}]
  set step_y [expr {($to_y - $from_y) / $count}]
  set line [add_net ${name}_net]
  add_driver ${name}_driver BUFx16f_ASAP7_75t_SL $net $line [expr {$from_x + $step_x}] [expr {$from_y + $step_y}]
  if {$count > 1} {
    set line [insert_chain $line [expr {$count - 1}] BUFx16f_ASAP7_75t_SL $name \
      [expr {$from_x + 2 * $step_x}] [expr {$from_y + 2 * $step_y}] $step_x $step_y]
  }
  return $line
}

# Run a buffered line from a net through a list of corners (x y ...), with
# its repeaters spread evenly along it, no stage longer than the given length,
# and the last one at the end, and return the net of its last repeater
proc add_path {net name points stage} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $stage)))}]
  set line $net
  for {set k 1} {$k <= $count} {incr k} {
    set left [expr {$length * $k / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $piece + 1e-6} {
        set fraction [expr {$piece > 0 ? $left / $piece : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        break
      }
      set left [expr {$left - $piece}]
    }
    set output [add_net ${name}_net_$k]
    add_driver ${name}_$k BUFx16f_ASAP7_75t_SL $line $output $x $y
    set line $output
  }
  return $line
}

# Run the way to the banks from a root buffer at the pin up V to Hm, and
# along Hm to the pins of banks 0 and 1 and of banks 2 and 3, each line's
# last repeater at its partitions' pins. With the root also driving the
# lookup's line, and the repeater at Hm also driving the launch FIFO's line,
# the banks' pins came at 206 to 218 ps. With each line's driver at the start
# of its wire, so that the wires ended on the 14 fF pins, they came at 236 to
# 248 ps.
set trunk [add_net clock_trunk_root]
add_driver clock_trunk_root_driver BUFx16f_ASAP7_75t_SL $port_net $trunk $trunk_x [expr {$port_y + 2.0}]
set junction [add_line $trunk clock_trunk_v $trunk_x $port_y $trunk_x $hm_y]
set west [add_line $junction clock_trunk_west $trunk_x $hm_y $west_x $hm_y]
set east [add_line $junction clock_trunk_east $trunk_x [expr {$hm_y + 4.0}] $east_x [expr {$hm_y + 4.0}]]

# The launch FIFO's line starts with a driver of its own at Hm, runs east
# above the east line and down channel LAUNCH to the gates
set fifo [add_net clock_trunk_fifo_net]
add_driver clock_trunk_fifo_h_driver BUFx16f_ASAP7_75t_SL $junction $fifo [expr {$trunk_x + 2.0}] [expr {$hm_y + 8.0}]
set fifo [add_line $fifo clock_trunk_fifo_e [expr {$trunk_x + 2.0}] [expr {$hm_y + 8.0}] [expr {$fifo_x + 3.0}] [expr {$hm_y + 8.0}]]
set fifo [add_line $fifo clock_trunk_fifo_v [expr {$fifo_x + 3.0}] [expr {$hm_y + 8.0}] [expr {$fifo_x + 3.0}] [expr {$fifo_y + 3.0}]]
foreach iterm $::fifo_gates {
  $iterm connect $fifo
}

# The lookup's line starts with a driver of its own beside the pin, and runs
# west along the south channel under bank 0 and up X in stages of up to
# 100 um, so that its longer way takes as many repeaters as the banks' lines
set south_y [expr {$port_y + 6.0}]
set lookup [add_net clock_trunk_lookup_net]
add_driver clock_trunk_lookup_driver BUFx16f_ASAP7_75t_SL $port_net $lookup [expr {$trunk_x - 1.0}] [expr {$port_y + 2.0}]
set lookup [add_path $lookup clock_trunk_lookup_line \
  [list $trunk_x $south_y [expr {$lookup_x + 4.0}] $south_y [expr {$lookup_x + 4.0}] $lookup_y] 100.0]

foreach {inst net} [list u_bank0 $west u_bank1 $west u_bank2 $east u_bank3 $east u_lookup $lookup] {
  [[$block findInst $inst] findITerm core_clk] connect $net
}

# Pad each line until its partitions' registers reach the target
proc partition_need {} {
  set need {}
  foreach inst {u_lookup u_bank0 u_bank1 u_bank2 u_bank3} {
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    set arrival [rise_arrival $inst/core_clk]
    dict set need $inst [expr {$::target - [dict get $::partition_latency $master] - $arrival}]
    puts [format "cts_post: %s clock pin at %.1f ps, %.1f ps short" $inst $arrival [dict get $need $inst]]
  }
  return $need
}
estimate_parasitics -placement
set need [partition_need]

# Pad each branch ahead of its first buffer, so that the line's own buffers
# still drive the partitions' clock pins (14 fF each). A BUFx4 pad on the pins
# took 67 ps at 100 ps of slew.
for {set round 0} {$round < 4} {incr round} {
  set padded 0
  foreach {driver pins} {clock_trunk_lookup_driver {u_lookup} clock_trunk_west_driver {u_bank0 u_bank1}
    clock_trunk_east_driver {u_bank2 u_bank3}} {
    set count [expr {int([tcl::mathfunc::min {*}[lmap pin $pins {dict get $need $pin}]] / 30.0)}]
    if {$count > 0} {
      insert_before [[$block findInst $driver] findITerm A] $count $pad_master clock_pad_$driver
      incr padded $count
    }
  }
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
  set need [partition_need]
}

# Balance the launch FIFO's branches no later than the target, then pad its
# line by its own need, to the nearest pad. Left 25 ps short, its registers
# came at 547 ps, under the port registers' 560 ps. The FIFO runs the whole
# height of LAUNCH, and balanced
# to its latest leaf beat register A came at up to 658 ps, about 50 ps after the
# registers of banks 2 and 3. Their chain inputs then took two hold buffers a
# bit, 4,871 cells that crowded LAUNCH (runs/exuma_rsd_place_2.rst).
estimate_parasitics -placement
foreach iterm $::fifo_gates {
  balance_leaves [[[$iterm getInst] findITerm GCLK] getNet] BUFx12_ASAP7_75t_L $::target
}
set fifo_mean [mean_arrival $fifo_sinks]
for {set round 0} {$round < 4 && $::target - $fifo_mean > 15.0} {incr round} {
  insert_before [[$block findInst clock_trunk_fifo_h_driver] findITerm A] [expr {max(1, int(($::target - $fifo_mean) / 30.0 + 0.5))}] \
    $pad_master clock_pad_fifo
  estimate_parasitics -placement
  set fifo_mean [mean_arrival $fifo_sinks]
  puts [format "cts_post: launch FIFO registers at %.1f ps, %.1f ps short" $fifo_mean [expr {$::target - $fifo_mean}]]
}

# Legalize the new buffers and report the arrivals
detailed_placement
estimate_parasitics -placement
partition_need
puts [format "cts_post: top registers at %.1f ps, launch FIFO registers at %.1f ps" [mean_arrival $top_sinks] \
  [mean_arrival $fifo_sinks]]

# Route the clock nets without the builder's non-default rule. On the top's
# congested channels the global router took the rule off one net a round,
# each round another 15 iterations, and had done so for seven nets after 30
# minutes (runs/exuma_rsd_route_4.rst).
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Tie the supplies of the buffers added here, with the grid's rules, which the
# database does not keep
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(EXUMA_ROOT)/flow/constraints/exuma_rsd_flow.sdc
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup and hold on the built tree. Nearly every scan input needs a hold
# buffer, which is more than the default limit of a fifth of the cells.
repair_timing_helper -max_buffer_percent 80
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
