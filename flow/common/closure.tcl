# Timing closure on the routed partition

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] wires.tcl]
set block_name $::env(DESIGN_NAME)
set start [clock seconds]

# Print progress with the elapsed time
proc progress {message} {
  puts [format "closure: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Read the libraries of each corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Read the routed database
read_db $::env(CLOSURE_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
  error "closure: $::env(CLOSURE_ODB) holds [$block getName], not $block_name"
}
progress "read [llength [$block getInsts]] instances from $::env(CLOSURE_ODB)"

# Read the sign-off parasitics of each corner
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set spef $::env(CLOSURE_[string toupper $corner]_SPEF)
    read_spef -corner $corner $spef
    progress "read $spef for corner $corner"
  }
}
read_parasitics

# Read the constraints with the port budgets counted from the built tree
set ::clock_tree_built 1
source $::env(CLOSURE_SDC)

# Read the parasitics again. Once the SDC has asked for the mean clock arrival,
# the timer keeps each net's reduced model, which its set_load does not reach.
read_parasitics
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Report slack, violations and electrical limits
proc report_closure_timing {label} {
  progress "timing $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -max -digits 2
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
    puts "closure: $check endpoints violated [llength $paths]"
  }
  report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 10 -format end -digits 2
  report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -group_path_count 5 -format end -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_closure_timing "before repair"

# Record every cell's master, place and connections
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Remove fillers
remove_fillers
set before [cell_state $block]
progress "recorded [dict size $before] cells"

# Lock every cell on a clock net for the whole round. The legalization inside
# the repair moved 14 of the bank's clock buffers and 6 of its clock tree's dummy
# loads by a few rows, the route of each net on a moved cell was rebuilt, and one
# branch came out 51 ps slower, which took 33 chain outputs 42 ps over their
# budget and put hold 22 ps under.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
      break
    }
  }
}
progress "locked [llength $clock_cells] cells on clock nets"

# Detach every signal wire from its net. The incremental global router destroys
# the wire of each net on a cell that repair changes, even where a threshold
# voltage swap leaves every pin in place, and the detailed router then reroutes
# the whole block around those nets. Detached wires go back where the pins stay.
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    $wire detach
    dict set wires [$net getName] $wire
  }
}
progress "detached [dict size $wires] wires"

# Set the global route layers as the flow's route stage does
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Nets that repair changes get the global route's estimate
est::set_parasitics_src global_routing
global_route -start_incremental

# Repair slew and capacitance on the sign-off parasitics first. Nets that the
# detailed router took round congestion come out up to three times longer than
# their global route, and their slew up to twice the limit. The repair's new
# nets get the placement's estimate, since the global routes of nets with
# detached wires are partial (RSZ-0074).
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
est::set_parasitics_src global_routing
set design_repaired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set design_repaired $name 1
  }
}

# List the load pins over the slew limit, by net
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set loads [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
  }
  return $loads
}

# Drive the loads that stay over the limit from a buffer at their centre. The
# design repair leaves nets whose driver's own slew is met, such as a write
# queue's data bit spread along the bank. The placement check readies the
# legalizer, which insert_buffer calls for a single load and which otherwise
# stops the tool (signal 8 in dpl::Opendp::pointOffMacro). It fails on the
# repair's buffers, which are legalized further down.
set slew_buffers 0
catch {check_placement}
dict for {net_name load_names} [slew_violators] {
  set load_names [lsort -unique $load_names]
  set x 0
  set y 0
  foreach name $load_names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $load_names]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $load_names] \
    -location $location -buffer_name closure_slew_$slew_buffers
  dict set design_repaired closure_slew_$slew_buffers 1
  incr slew_buffers
}
progress "design repair changed or added [dict size $design_repaired] cells, $slew_buffers of them at loads over the slew limit"
report_closure_timing "after design repair"

# Swap threshold voltages next, with 10 ps of margin, since a swap keeps the
# cell's footprint and wiring. Other moves follow only where misses remain.
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap -verbose
# The second pass resizes, swaps pins and buffers, on the placement's estimate
# for the nets that it changes. Buffer removal crashed the tool on the bank of
# RTL change 2 (segmentation fault in UnbufferMove), and on the global route's
# estimate rebuffering stopped with RSZ-0074, since the global routes of nets
# with detached wires are partial.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 10} {
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap,sizeup,swap,buffer -verbose
  est::set_parasitics_src global_routing
}
progress "setup repair done"

# Repair hold only where the setup repair took it under 3 ps. The SRAM data
# inputs hold at about 6 ps already, and a wider margin would buffer most of them.
repair_timing -hold -hold_margin 3 -setup_margin 10 -verbose
progress "hold repair done"
report_closure_timing "after repair"

# List a master's size and pin shapes
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# Put back the old master on resized cells whose pins moved, where setup stays
# met without them. Cells that the design repair changed stay. A detailed route over the routed block, even for five nets,
# rerouted hundreds around them and stopped with DRT-1231 on an untouched net.
set database [ord::get_db]
set kept_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $design_repaired $name]} {
    continue
  }
  set old_master [$database findMaster [lindex [dict get $before $name] 0]]
  set new_master [$inst getMaster]
  if {$old_master eq $new_master || [pin_shapes $old_master] eq [pin_shapes $new_master]} {
    continue
  }
  $inst swapMaster $old_master
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    $inst swapMaster $new_master
    incr kept_resized
  } else {
    progress "put $name back to [$old_master getName] from [$new_master getName]"
  }
}
progress "$kept_resized resized cells with new pins kept"
report_closure_timing "after putting back"

# Lock the cells that repair left as they were
set repaired [cell_state $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $before $name] old_master
  lassign [dict get $repaired $name] new_master
  if {$old_master eq $new_master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
progress "locked [llength $locked] unchanged cells"

# Legalize the new and resized cells
detailed_placement
foreach inst [concat $locked $clock_cells] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Sort the changed cells
set placed [cell_state $block]
set added {}
set removed {}
set swapped {}
set resized {}
set moved {}
set rewired {}
dict for {name cell} $placed {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_pins
  lassign $cell new_master new_location new_orient new_pins
  if {$old_location ne $new_location || $old_orient ne $new_orient} {
    lappend moved $name
  } elseif {$old_pins ne $new_pins} {
    lappend rewired $name
  } elseif {$old_master ne $new_master} {
    set old_shapes [pin_shapes [$database findMaster $old_master]]
    if {$old_shapes eq [pin_shapes [$database findMaster $new_master]]} {
      lappend swapped $name
    } else {
      lappend resized $name
    }
  }
}
dict for {name cell} $before {
  if {![dict exists $placed $name]} {
    lappend removed $name
  }
}
progress [format "cells added %d, removed %d, swapped in place %d, resized %d, moved %d, rewired %d" \
  [llength $added] [llength $removed] [llength $swapped] [llength $resized] [llength $moved] [llength $rewired]]

# Collect the nets whose pins changed or moved. Of a rewired cell, only the
# nets before and after each pin that changed nets count: a flop whose data
# pin moved to a repair buffer keeps its clock wire.
set touched [dict create]
foreach name [concat $added $resized $moved] {
  foreach {pin net} [lindex [dict get $placed $name] 3] {
    dict set touched $net 1
  }
}
foreach name [concat $removed $resized $moved] {
  foreach {pin net} [lindex [dict get $before $name] 3] {
    dict set touched $net 1
  }
}
foreach name $rewired {
  set old_pins [lindex [dict get $before $name] 3]
  set new_pins [lindex [dict get $placed $name] 3]
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
    if {$old_net ne $new_net} {
      foreach net [list $old_net $new_net] {
        if {$net ne ""} {
          dict set touched $net 1
        }
      }
    }
  }
}

# Destroy the wires of those nets and of nets that repair removed
set destroyed 0
dict for {name wire} $wires {
  if {[dict exists $touched $name] || [$block findNet $name] eq "NULL"} {
    odb::dbWire_destroy $wire
    dict unset wires $name
    incr destroyed
  }
}
set clock_nets 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
progress "destroyed the wires of $destroyed nets, [dict size $touched] nets touched, $clock_nets of them clock nets"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_closure.rpt
progress "incremental global route done"

# Attach the kept wires again
dict for {name wire} $wires {
  $wire attach [$block findNet $name]
}

# Route again the kept wires cut on a gcell line at a pin
set cut_nets [destroy_wires_cut_at_pins $block]
progress "destroyed the wires of [llength $cut_nets] nets cut on a gcell line at a pin"

# Count the nets left without a wire
set unrouted 0
foreach net [$block getNets] {
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && $terminals > 1} {
    incr unrouted
  }
}
progress "$unrouted nets to route"

# Route the nets without a wire. The detailed router revisits every pin
# access of the block, so it runs only when there is something to route.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_closure_drc.rpt -verbose 1]
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set_thread_count $::env(NUM_CORES)
if {$unrouted} {
  detailed_route {*}$route_arguments
  progress "detailed route done"
}

# Repair antennas that new wires break
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  destroy_wires_cut_at_pins $block
  detailed_route {*}$route_arguments
  incr antenna_rounds
  progress "antenna round $antenna_rounds done"
}
check_antennas -report_file $::env(REPORTS_DIR)/closure_antennas.log
if {![design_is_routed -verbose]} {
  error "closure: the design has unrouted nets"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Tie the supplies with the grid's rules, which the database does not keep
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
report_design_area

# Report timing on the sign-off parasitics, which still hold where no net was rerouted
if {!$unrouted} {
  read_parasitics
  report_closure_timing "after route"
}

# Write the routed database for the final stage
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
progress "wrote $::env(RESULTS_DIR)/5_route.odb"
