# Floorplan and scan check of a placed partition

# Planned targets of each level: edges are matched in order, first match wins
set plans {
  rsd_bank {
    macro fakeram_256x128 macros 4 chains 4
    edges {chain_out_* east wave_* east take east core_clk north * west}
    pairs {{chain_w_ chain_out_ across}}
  }
  rsd_lookup {
    macro fakeram_256x64 macros 8 chains 4
    edges {hit_* west fill_* south * east}
    pairs {}
  }
}
set utilization_target 45.0
set utilization_margin 1.0
set top_layer M6

# Read the level, the database and the flow settings (ORFS's vars.tcl) from the environment
foreach name {LEVEL ODB VARS} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: set $name"
    exit 2
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set level $::env(LEVEL)
if {![dict exists $plans $level]} {
  puts "check_floorplan: no plan for $level"
  exit 2
}
set plan [dict get $plans $level]
source $::env(VARS)

set failures 0
proc result {name passed detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Load the libraries and the database
puts "check_floorplan: reading $::env(ODB)"
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings: routing layers
set layers_ok [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) eq "M2"}]
result routing_layers $layers_ok "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), expected M2 to $top_layer"

# Settings: die and core as in the database
set die_setting [lmap value $::env(DIE_AREA) {expr {round($value * 1000)}}]
set die_db [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
result die_area [expr {$die_setting eq $die_db}] "DIE_AREA $::env(DIE_AREA), database [lmap value $die_db {um $value}]"

# Utilization at floorplan: cells, taps and macros over the core
set floorplan_odb [file join [file dirname $::env(ODB)] 2_floorplan.odb]
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  [format "%.1f%% at floorplan (%.0f of %.0f um2), target %.0f +- %.0f" $utilization $area $core_area \
    $utilization_target $utilization_margin]

# Macros: count, orientation, inside the core, halo free of rows and cells
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $plan macro]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == [dict get $plan macros]}] \
  "[llength $macros] [dict get $plan macro], planned [dict get $plan macros]"

set bad_orient {}
set outside {}
set in_halo {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend bad_orient "[$macro getName] [$macro getOrient]"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$macro getName]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      lappend in_halo "row [$row getName] near [$macro getName]"
    }
  }
}
result macro_orientation [expr {![llength $bad_orient]}] [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "all unrotated"}]
result macro_inside_core [expr {![llength $outside]}] [expr {[llength $outside] ? [join $outside ", "] : "all inside the core"}]
result macro_halo [expr {$halo_x > 0 && $halo_y > 0 && ![llength $in_halo]}] \
  "[um $halo_x] x [um $halo_y] um keep-out, [llength $in_halo] rows inside it [lrange $in_halo 0 2]"

# Macros: legal placement and grid
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_problems {}
foreach macro $macros {
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_problems "[$macro getName] off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_problems "[$macro getName] [$macro getPlacementStatus]"
  }
  foreach other $macros {
    set a [$macro getBBox]
    set b [$other getBBox]
    if {$other ne $macro && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
result macro_legal [expr {![llength $macro_problems]}] [expr {[llength $macro_problems] ? [join [lrange $macro_problems 0 3] ", "] : "fixed, no overlap"}]

# Ports: each on its planned edge, on M4 or M5
proc port_edge {bterm} {
  global die
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    return unplaced
  }
  set box [lindex [$pin getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

set misplaced {}
set bad_layer {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set name [$bterm getName]
  set planned ""
  foreach {pattern edge} [dict get $plan edges] {
    if {[string match $pattern $name]} {
      set planned $edge
      break
    }
  }
  set actual [port_edge $bterm]
  if {$actual ne $planned} {
    lappend misplaced "$name on $actual, planned $planned"
  } else {
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M4 M5}} {
      lappend bad_layer "$name on $layer"
    }
  }
}
result port_edges [expr {![llength $misplaced]}] \
  "[expr {$port_count - [llength $misplaced]}] of $port_count on their planned edge [lrange $misplaced 0 3]"
result port_layers [expr {![llength $bad_layer]}] "[llength $bad_layer] ports off M4 and M5 [lrange $bad_layer 0 3]"

# Ports: chain inputs beside their output copies
proc pin_center {name} {
  global block
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach pair [dict get $plan pairs] {
  lassign $pair input output kind
  set broken {}
  set pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "$input*" $name]} {
      continue
    }
    set partner "$output[string range $name [string length $input] end]"
    if {[$block findBTerm $partner] eq "NULL"} {
      lappend broken "$partner missing"
      continue
    }
    lassign [pin_center $name] x1 y1
    lassign [pin_center $partner] x2 y2
    if {$kind eq "north" && !($y1 == $y2 && abs($x2 - $x1) == $pitch)} {
      lappend broken "$name and $partner not one track apart"
    } elseif {$kind eq "across" && $y1 != $y2} {
      lappend broken "$name and $partner at different heights"
    }
  }
  result "pairs_$input" [expr {![llength $broken]}] \
    "${input}* against ${output}*: [expr {[llength $broken] ? [lrange $broken 0 2] : {aligned}}]"
}

# Scan: no plain flop left
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] $master"
  }
}
result scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops or latches [lrange $plain 0 2]"

# Scan: trace each chain from scan_in through buffers, SI and QN to scan_out
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set term [[$iterm getMTerm] getName]
    if {$term eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach load [next_loads [[$inst findITerm Y] getNet]] {
        lappend found $load
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}

set on_chain [dict create]
set chain_faults {}
set chain_lengths {}
for {set k 0} {$k < [dict get $plan chains]} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next ""
    foreach load [next_loads $net] {
      lassign $load kind object
      if {$kind eq "flop" && ![dict exists $on_chain [$object getName]]} {
        set next $object
      } elseif {$kind eq "port" && [string match scan_out* [$object getName]]} {
        set end [$object getName]
      }
    }
    if {$next eq "" || $end ne ""} {
      break
    }
    dict set on_chain [$next getName] $k
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$k\]"} {
    lappend chain_faults "chain $k stops after $length flops"
  }
  lappend chain_lengths $length
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
result scan_chains [expr {![llength $chain_faults] && $missing == 0}] \
  "lengths [join $chain_lengths /], $missing scan flops on no chain [lrange $chain_faults 0 3]"

# Supplies: every supply pin connected and each grid whole
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $floating]}] "[llength $floating] unconnected supply pins [lrange $floating 0 3]"
# A globally placed database has its cells off the rails, so only the grid and
# the fixed cells are judged there
set global_only [string match *_gp* [file tail $::env(ODB)]]
set grid_options [expr {$global_only ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
  result "grid_$net" $whole [expr {$whole ? "connected" : $message}]
  set pins_layer {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins_layer [[$box getTechLayer] getName]
      }
    }
  }
  set pins_layer [lsort -unique $pins_layer]
  result "pins_$net" [expr {$pins_layer eq $top_layer}] "supply pins on [expr {[llength $pins_layer] ? $pins_layer : {nothing}}]"
}

# Placement: every cell placed, and legal unless only globally placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$global_only} {
  result placement [expr {$unplaced == 0}] "$unplaced unplaced, legality left to detailed placement"
} else {
  set legal [expr {![catch {check_placement} message]}]
  result placement [expr {$legal && $unplaced == 0}] "$unplaced unplaced, check_placement [expr {$legal ? {clean} : $message}]"
}

# Constraints: every name matches, every endpoint constrained
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command _check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [_check_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename _check_$command $command
}
if {$read_error} {
  lappend unmatched "read_sdc: $message"
}
result sdc_names [expr {![llength $unmatched]}] "[llength $unmatched] queries in [file tail $::env(SDC_FILE)] match nothing [lrange $unmatched 0 2]"

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks; sta::redirect_string_end]
set problems [regexp -all -line {^Warning: There (is|are) \d+} $report]
result constrained [expr {$problems == 0}] [expr {$problems ? [string trim [lindex [split $report "\n"] 0]] : "check_setup clean"}]

# Figures
puts [format "INFO cells %d, scan flops %d, macros %d, worst slack %.1f ps at SS" \
  [llength [$block getInsts]] [llength $scan_flops] [llength $macros] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
