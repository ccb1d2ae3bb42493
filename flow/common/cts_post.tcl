# Clock tree, after the builder

source $::env(REPO_ROOT)/flow/common/clock_procs.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Drive the branches of a split gate from the gate itself, take out the
# builder's delay buffers, which held the ungated registers 110 ps late, put
# the registers that they drove on leaves, and balance the clock gates'
# branches
puts "cts_post: [join_branches] clock gates joined to their branches again"
remove_delay_buffers
puts "cts_post: [registers_to_leaves [[$block findBTerm core_clk] getNet]] registers moved from branch nets to leaves"

# Where the level asks for it, give each place of the gates' tree a buffer of
# its own and move the tree's buffers to the centre of their loads. The
# builder leaves each buffer at its H-tree point, and on the lookup a branch
# buffer of the register tree sat 50 to 100 um below its 19 leaf buffers, with
# 386 ps of slew at global route (Partition clock trees 3).
if {[info exists ::centre_clock_tree]} {
  puts "cts_post: [split_gate_tree [[$block findBTerm core_clk] getNet] $::clock_place_limit $::clock_split_master] buffers for the places of the clock gates' tree"
  puts "cts_post: [centre_clock_buffers [[$block findBTerm core_clk] getNet] 5.0] clock buffers moved to the centre of their loads"
}
estimate_parasitics -placement
balance_clock_gates [[$block findBTerm core_clk] getNet]

# Measure the registers' mean arrival
lassign [register_arrival $block] count register_mean
puts [format "cts_post: %d registers, mean clock arrival %.1f ps" $count $register_mean]

# Give each SRAM's clock pin a buffer of its own beside the macro, fed from the
# ungated tree net whose arrival, with the wire and the buffer, comes nearest
# to 60 ps before the registers. The macros need 50 ps of hold on every input,
# which the early clock gives without delay chains. A second round corrects
# each estimate by the error that the first one showed.
set target [expr {$register_mean - 60.0}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set correction [dict create]
foreach entry $::sram_clock_pins {
  dict set correction [lindex $entry 0] 0.0
}

for {set round 0} {$round < 2} {incr round} {
  set predictions [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry name old_net
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [$block findInst ${name}_clock_buffer]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 2.0]}] $pin_y
      $buffer setPlacementStatus PLACED
    } else {
      [$buffer findITerm A] disconnect
    }
    set drivers [ungated_drivers [$block findNet $old_net]]
    if {![llength $drivers]} {
      error "cts_post: no ungated clock buffer below $old_net for $name"
    }
    lassign [best_source $drivers $pin_x $pin_y [expr {$target - [dict get $correction $name]}]] source predicted
    [$buffer findITerm A] connect $source
    dict set predictions $name $predicted
    puts [format "cts_post: round %d, %s/clk from %s, %.1f ps expected" $round $name [$source getName] $predicted]
  }

  # Measure and correct the estimates
  estimate_parasitics -placement
  foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    set arrival [rise_arrival $name/clk]
    dict set correction $name [expr {[dict get $correction $name] + $arrival - [dict get $predictions $name] + 0.0}]
    puts [format "cts_post: round %d, %s/clk at %.1f ps, %.1f ps before the registers' mean" \
      $round $name $arrival [expr {$register_mean - $arrival}]]
  }
}

# Tie the supplies of the buffers added here, with the grid's rules, which the
# database does not keep. global_connect passes over dont_touch cells, so this
# comes first.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Keep repair off the SRAMs' clock buffers
foreach entry $::sram_clock_pins {
  [$block findInst [lindex $entry 0]_clock_buffer] setDoNotTouch 1
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(REPO_ROOT)/flow/constraints/$::env(DESIGN_NAME)_flow.sdc
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layers {M3 M4}
estimate_parasitics -placement
report_clock_min_period

# Repair setup and hold on the built tree. Nearly every scan input needs a hold
# buffer, which is more than the default limit of a fifth of the cells.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
