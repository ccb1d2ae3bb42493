# Functional ECO on the frozen routed database

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] rectify.tcl]
set start [clock seconds]

# Print progress with the elapsed time
proc progress {message} {
  puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Read the libraries of each corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Read the frozen database, its constraints and the netlist of the patched RTL
read_db $::env(ECO_FROZEN_ODB)
set block [ord::get_db_block]
set database [ord::get_db]
if {[$block getName] ne $::env(DESIGN_NAME)} {
  error "eco: $::env(ECO_FROZEN_ODB) holds [$block getName], not $::env(DESIGN_NAME)"
}
read_sdc $::env(ECO_FROZEN_SDC)
set netlist_database [odb::dbDatabase_create]
odb::read_db $netlist_database $::env(ECO_NETLIST_ODB)
set netlist [[$netlist_database getChip] getBlock]
set frozen_count [llength [$block getInsts]]
remove_fillers
progress "read $frozen_count instances from $::env(ECO_FROZEN_ODB), [llength [$block getInsts]] without fill"
progress "read [llength [$netlist getInsts]] instances from $::env(ECO_NETLIST_ODB)"

# Record the pins of every routed net and the place and master of every cell,
# to find the wires that the change reaches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} function
  return [list [$inst getLocation] [$inst getOrient] $function]
}
set frozen_net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set frozen_net_pins [$net getName] [net_pins $net]
  }
}
set frozen_footprints [dict create]
foreach inst [$block getInsts] {
  dict set frozen_footprints [$inst getName] [cell_footprint $inst]
}
progress "recorded the pins of [dict size $frozen_net_pins] routed nets"

# Where ECO_ROUTE_MODE is kept or guided, detach every signal wire and start
# an incremental global route on the frozen layout, which the change then
# updates. The global router would rip out the wire of each net that it
# routes, and kept wires go back in place after it.
set detached_wires [dict create]
if {$::env(ECO_ROUTE_MODE) in {kept guided}} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      $wire detach
      dict set detached_wires [$net getName] $wire
    }
  }
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental -allow_congestion
  progress "detached [dict size $detached_wires] wires, global route of the frozen layout done"
}

# Return the signal inputs of a gate, and the loads of a net
proc input_pins {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
proc input_pins_of_net {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Trace the level's own scan chains in the frozen database, from each scan
# input port through buffers and scan flops to its scan output port. A chain
# that enters a partition belongs to the partition's level and is left out.
proc chain_next {net} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [input_pins_of_net $net] {
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[eco::is_buffer $inst]} {
        lappend work [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found partition
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set flops {}
  set net [$bterm getNet]
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      error "eco: chain $chain reaches [llength $next] scan inputs or outputs after [llength $flops] flops"
    }
    set next [lindex $next 0]
    if {$next eq "partition" || [string match scan_out* $next]} {
      break
    }
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {$next eq "scan_out\[$chain\]"} {
    dict set chains $chain $flops
  } elseif {$next ne "partition"} {
    error "eco: chain $chain ends at $next"
  }
}
set chains [dict create {*}[lsort -integer -stride 2 -index 0 $chains]]
progress "traced [dict size $chains] scan chains of [join [lmap {chain flops} $chains {llength $flops}] {, }] flops"

# Index the registers, clock gates and macros of both sides by register name
proc sequential_cells {side_block} {
  set cells [dict create]
  foreach inst [$side_block getInsts] {
    if {![eco::is_physical $inst] && ![eco::is_logic $inst]} {
      set name [eco::register_name [$inst getName]]
      if {[dict exists $cells $name]} {
        error "eco: [$inst getName] and [[dict get $cells $name] getName] share the register name $name"
      }
      dict set cells $name $inst
    }
  }
  return $cells
}
set frozen_cells [sequential_cells $block]
set patched_cells [sequential_cells $netlist]

# Return the net at an endpoint of either side
proc end_net {cells side_block end} {
  lassign $end name pin
  if {$name eq "port"} {
    return [[$side_block findBTerm $pin] getNet]
  }
  return [[[dict get $cells $name] findITerm $pin] getNet]
}

# Compare the endpoints by number, then by simulation. Those that simulate
# alike are proved further down. The scan outputs are left out, since the
# chains exist only in the layout.
set frozen_ends [eco::endpoints frozen $block]
set patched_ends [eco::endpoints patched $netlist]
set changed {}
set alike {}
dict for {end number} $patched_ends {
  lassign $end name pin
  if {$name eq "port" && [string match scan_out* $pin]} {
    continue
  }
  if {$name eq "port" && ![dict exists $frozen_ends $end]} {
    error "eco: the patched netlist has an output $pin that the frozen database lacks"
  }
  if {![dict exists $frozen_ends $end] || [dict get $frozen_ends $end] == $number} {
    continue
  }
  set frozen_net [end_net $frozen_cells $block $end]
  set patched_net [end_net $patched_cells $netlist $end]
  if {$frozen_net ne "NULL" && $patched_net ne "NULL" &&
      [eco::net_value frozen $frozen_net] == [eco::net_value patched $patched_net]} {
    lappend alike $end
  } else {
    lappend changed $end
  }
}
set added_cells [lsort [lmap name [dict keys $patched_cells] {expr {[dict exists $frozen_cells $name] ? [continue] : $name}}]]
set removed_cells [lsort [lmap name [dict keys $frozen_cells] {expr {[dict exists $patched_cells $name] ? [continue] : $name}}]]
progress "[dict size $patched_ends] endpoints, [llength $changed] simulate differently, [llength $alike] alike with other gates, [llength $added_cells] registers or gates added, [llength $removed_cells] removed"
foreach name $added_cells {
  puts "eco: added [[dict get $patched_cells $name] getName]"
}
foreach name $removed_cells {
  puts "eco: removed [[dict get $frozen_cells $name] getName]"
}

# Compare the clock sources of the cells on both sides
set clock_changed {}
foreach name [dict keys $patched_cells] {
  if {![dict exists $frozen_cells $name]} {
    continue
  }
  foreach pin {CLK clk} {
    set patched_pin [[dict get $patched_cells $name] findITerm $pin]
    if {$patched_pin ne "NULL"} {
      set frozen_pin [[dict get $frozen_cells $name] findITerm $pin]
      if {[eco::clock_source $patched_pin] ne [eco::clock_source $frozen_pin]} {
        lappend clock_changed $name
      }
    }
  }
}
progress "[llength $clock_changed] cells with another clock source"

# Number and simulate every frozen net, and keep for each number and each
# value the net to take it from: a gate's or register's own output, else the
# output of an input port's buffer, else the port's net. Constants always get
# a new tie cell.
set reusable [dict create]
set rank [dict create]
set by_value [dict create]
set value_rank [dict create]
set constants [list [eco::number {constant 0}] [eco::number {constant 1}]]
set frozen_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set frozen_nets $net 1
  set number [eco::net_number frozen $net]
  if {$number in $constants} {
    continue
  }
  set drive [eco::driver $net]
  if {$drive eq ""} {
    set level 2
  } elseif {![eco::is_buffer [$drive getInst]]} {
    set level 0
  } else {
    set input_net [[lindex [input_pins [$drive getInst]] 0] getNet]
    set level [expr {$input_net ne "NULL" && [eco::driver $input_net] eq "" && [llength [$input_net getBTerms]] ? 1 : 3}]
  }
  if {![dict exists $reusable $number] || $level < [dict get $rank $number]} {
    dict set reusable $number $net
    dict set rank $number $level
  }
  set value [eco::net_value frozen $net]
  if {![eco::is_degenerate $value] &&
      (![dict exists $by_value $value] || $level < [dict get $value_rank $value])} {
    dict set by_value $value $net
    dict set value_rank $value $level
  }
}
progress "[dict size $reusable] logic signals in the frozen database, [dict size $by_value] of them told apart by simulation"

# Name the new cells and nets
set cell_count 0
set net_count 0
proc new_net {} {
  return [odb::dbNet_create $::block "eco_net_[incr ::net_count]"]
}
proc new_cell {master_name {name ""}} {
  set master [$::database findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {$name eq ""} {
    set name "eco_cell_[incr ::cell_count]"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
  dict set ::is_new $inst 1
  return $inst
}
set new_cells {}
set is_new [dict create]
set new_sequential {}
set copies [dict create]
set realized [dict create]

# Add a register or clock gate of the patched netlist. A flop becomes its scan
# twin, as the scan swap made every flop of the frozen database.
proc add_sequential {patched_inst} {
  set master_name [[$patched_inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    set master_name "SDFHx${drive}_ASAP7_75t_${vt}"
  } elseif {![string match ICG* $master_name]} {
    error "eco: the patched netlist adds [$patched_inst getName] of $master_name, which the ECO cannot place"
  }
  set inst [new_cell $master_name [$patched_inst getName]]
  foreach iterm [$patched_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [new_net]
      [$inst findITerm [[$iterm getMTerm] getName]] connect $net
      dict set ::realized [$iterm getNet] $net
    }
  }
  lappend ::new_sequential [list $inst $patched_inst]
  dict set ::copies $patched_inst $inst
  return $inst
}

# Return the frozen net that carries a net of the patched netlist, copying
# the gates that the frozen database lacks. A frozen net of the same number
# serves, and one of the same simulated values once it is proved. A trial
# copies nothing and collects the nets to prove.
set trial_realized [dict create]
set trial_twins [dict create]
set trial_sequential {}
set proven_twins [dict create]
proc realize {patched_net {trial 0}} {
  upvar #0 [expr {$trial ? "trial_realized" : "realized"}] memo
  if {[dict exists $memo $patched_net]} {
    return [dict get $memo $patched_net]
  }
  set number [eco::net_number patched $patched_net]
  if {[dict exists $::reusable $number]} {
    set net [dict get $::reusable $number]
    dict set memo $patched_net $net
    return $net
  }
  set value [eco::net_value patched $patched_net]
  foreach inverse {0 1} {
    set twin_value [expr {$inverse ? $value ^ $::eco::mask : $value}]
    if {![dict exists $::by_value $twin_value] || [eco::is_degenerate $value]} {
      continue
    }
    set net [dict get $::by_value $twin_value]
    if {[dict exists $::proven_twins $patched_net]} {
      if {$inverse && !$trial} {
        set inverter [new_cell INVx1_ASAP7_75t_R]
        [$inverter findITerm A] connect $net
        set net [new_net]
        [$inverter findITerm Y] connect $net
      }
      dict set memo $patched_net $net
      return $net
    }
    if {$trial && ![dict exists $::tried_twins $patched_net]} {
      dict set memo $patched_net $net
      dict set ::trial_twins $patched_net [list $net $inverse]
      return $net
    }
  }
  set drive [eco::driver $patched_net]
  if {$drive eq ""} {
    error "eco: [$patched_net getName] of the patched netlist has no driver and no frozen twin"
  }
  set patched_inst [$drive getInst]
  if {![eco::is_logic $patched_inst]} {
    if {$trial} {
      dict set memo $patched_net ""
      lappend ::trial_sequential $patched_inst
      return ""
    }
    add_sequential $patched_inst
    return [dict get $memo $patched_net]
  }
  if {[eco::is_buffer $patched_inst]} {
    set net [realize [[lindex [input_pins $patched_inst] 0] getNet] $trial]
    dict set memo $patched_net $net
    return $net
  }
  if {$trial} {
    dict set memo $patched_net ""
    foreach iterm [input_pins $patched_inst] {
      if {[$iterm getNet] ne "NULL"} {
        realize [$iterm getNet] 1
      }
    }
    return ""
  }

  # Realize the inputs first. Where each lands on a frozen net, a frozen gate
  # of the same function on those nets serves as it is.
  set master_name [[$patched_inst getMaster] getName]
  set function [eco::master_function $master_name]
  set inputs {}
  set numbers {}
  foreach input [lindex [dict get $function [[$drive getMTerm] getName]] 0] {
    set input_net [[$patched_inst findITerm $input] getNet]
    set net [expr {$input_net eq "NULL" ? "NULL" : [realize $input_net]}]
    lappend inputs $input $net
    if {$net eq "NULL"} {
      lappend numbers [eco::number open]
    } elseif {[dict exists $::frozen_nets $net]} {
      lappend numbers [eco::net_number frozen $net]
    } else {
      lappend numbers -1
    }
  }
  if {[dict exists $::realized $patched_net]} {
    return [dict get $::realized $patched_net]
  }
  if {-1 ni $numbers} {
    set number [eco::function_number [dict get $function [[$drive getMTerm] getName]] $numbers 1]
    if {$number ne "" && [dict exists $::reusable $number]} {
      set net [dict get $::reusable $number]
      dict set memo $patched_net $net
      return $net
    }
  }
  if {[dict exists $::copies $patched_inst]} {
    set copy [dict get $::copies $patched_inst]
  } else {
    set copy [new_cell $master_name]
    dict set ::copies $patched_inst $copy
  }
  foreach {input net} $inputs {
    if {$net ne "NULL" && [[$copy findITerm $input] getNet] eq "NULL"} {
      [$copy findITerm $input] connect $net
    }
  }
  set net [new_net]
  [$copy findITerm [[$drive getMTerm] getName]] connect $net
  dict set memo $patched_net $net
  return $net
}

# Walk the cones of the changed endpoints and of the added registers, without
# copying, to find the frozen nets that they may share. Prove those nets, and
# in the first round the endpoints that simulate alike. An endpoint that fails
# its proof has changed. A shared net that fails is walked through in the next
# round, up to eight rounds.
set libraries [lmap library $::env(SLOW_LIB_FILES) {expr {[regexp {_(AO|OA|INVBUF|SIMPLE)_} [file tail $library]] ? $library : [continue]}}]
set tried_twins [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set trial_realized [dict create]
  set trial_twins [dict create]
  set trial_sequential {}
  foreach end $changed {
    realize [end_net $patched_cells $netlist $end] 1
  }
  for {set index 0} {$index < [llength $trial_sequential]} {incr index} {
    foreach iterm [eco::endpoint_pins [lindex $trial_sequential $index]] {
      if {[$iterm getNet] ne "NULL"} {
        realize [$iterm getNet] 1
      }
    }
  }
  set pairs {}
  set labels [dict create]
  if {$round == 1} {
    foreach end $alike {
      set label "pair_[dict size $labels]"
      lappend pairs $label [list [end_net $frozen_cells $block $end] 0] [end_net $patched_cells $netlist $end]
      dict set labels $label [list end $end]
    }
  }
  dict for {patched_net twin} $trial_twins {
    dict set tried_twins $patched_net 1
    set label "pair_[dict size $labels]"
    lappend pairs $label $twin $patched_net
    dict set labels $label [list twin $patched_net]
  }
  if {![llength $pairs]} {
    break
  }
  set proved [eco::prove $pairs $libraries $::env(OBJECTS_DIR) $::env(NUM_CORES)]
  set proved_ends 0
  set proved_twins 0
  foreach label $proved {
    lassign [dict get $labels $label] kind what
    if {$kind eq "twin"} {
      dict set proven_twins $what 1
      incr proved_twins
    } else {
      incr proved_ends
    }
  }
  dict for {label pair} $labels {
    lassign $pair kind what
    if {$kind eq "end" && [lsearch -exact $proved $label] < 0} {
      lappend changed $what
    }
  }
  progress "proof round $round: $proved_ends of [expr {$round == 1 ? [llength $alike] : 0}] endpoints that simulate alike and $proved_twins of [dict size $trial_twins] shared nets proved"
}
progress "[llength $changed] endpoints with changed logic"
foreach end $changed {
  puts "eco: changed [join $end /]"
}

# Return the pin at the head of the buffers in front of a pin: the input of
# the first buffer that drives only the next one
proc root_pin {pin} {
  while 1 {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return $pin
    }
    set sinks [expr {[llength [input_pins_of_net $net]] + [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]}]
    set drive [eco::driver $net]
    if {$sinks != 1 || $drive eq "" || ![eco::is_buffer [$drive getInst]]} {
      return $pin
    }
    set pin [lindex [input_pins [$drive getInst]] 0]
  }
}

# Connect a pin to a net, and keep the net it leaves for the sweep
set left_nets [dict create]
set rewired_nets [dict create]
proc move_pin {pin net} {
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set ::left_nets $old 1
    dict set ::rewired_nets [$old getName] 1
    $pin disconnect
  }
  $pin connect $net
  dict set ::rewired_nets [$net getName] 1
}

# Drive an output port from a net. A port wired straight to a gate keeps its
# own net, whose other pins move to a new one, and gets a buffer.
proc drive_port {bterm net} {
  set port_net [$bterm getNet]
  set others [new_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $others
  }
  dict set ::left_nets $others 1
  set buffer [new_cell BUFx4_ASAP7_75t_R]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  dict set ::rewired_nets [$port_net getName] 1
  dict set ::rewired_nets [$others getName] 1
}

# Point a frozen pin or output port at a new net, ahead of its buffers
proc reconnect {pin net} {
  set root [root_pin $pin]
  if {[string match *dbBTerm* $root]} {
    drive_port $root $net
  } else {
    move_pin $root $net
  }
}

# Rewire the changed endpoints at the pins where their cones first differ.
# Pairs that simulate alike on the way down are proved between rounds, and
# those proved count as equal in the next round's walk. Only a gate that
# reaches changed endpoints alone is rewired in place.
set eco::changed_set [dict create]
foreach end $changed {dict set eco::changed_set $end 1}
for {set round 1} {$round <= 6} {incr round} {
  set eco::walked [dict create]
  set eco::rectify_pins [dict create]
  set eco::candidates [dict create]
  foreach end $changed {
    set frozen_net [end_net $frozen_cells $block $end]
    set patched_net [end_net $patched_cells $netlist $end]
    if {$frozen_net ne "NULL" && $patched_net ne "NULL"} {
      eco::walk $frozen_net $patched_net
    }
  }
  set pairs {}
  set labels [dict create]
  foreach pair [dict keys $eco::candidates] {
    dict set eco::tried_pairs $pair 1
    set label "pair_[dict size $labels]"
    lassign $pair frozen_net patched_net
    lappend pairs $label [list $frozen_net 0] $patched_net
    dict set labels $label $pair
  }
  progress "walk round $round: [dict size $eco::rectify_pins] pins to rewire, [dict size $labels] pairs to prove"
  if {![llength $pairs]} {
    break
  }
  set proved [eco::prove $pairs $libraries $::env(OBJECTS_DIR) $::env(NUM_CORES)]
  foreach label $proved {
    dict set eco::equal_pairs [dict get $labels $label] 1
  }
  if {![llength $proved]} {
    break
  }
}
# Take the frozen nets that the rewired pins reach out of reuse, since their
# function changes, then make each patched signal once and rewire
set rectify_pins $eco::rectify_pins
lassign [eco::fanout [dict keys $rectify_pins]] reached reached_nets
foreach net $reached_nets {
  set number [eco::net_number frozen $net]
  if {[dict exists $reusable $number] && [dict get $reusable $number] eq $net} {
    dict unset reusable $number
  }
  set value [eco::net_value frozen $net]
  if {[dict exists $by_value $value] && [dict get $by_value $value] eq $net} {
    dict unset by_value $value
  }
}
set rectify_nets [dict create]
dict for {pin patched_net} $rectify_pins {
  dict set rectify_nets $pin [realize $patched_net]
}
set rewired_pins {}
dict for {pin net} $rectify_nets {
  lappend rewired_pins [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$net getName]]
  move_pin $pin $net
}
progress "rewired [dict size $rectify_pins] pins inside the cones with [llength $new_cells] new cells, reaching [llength $reached] endpoints"

# Check the reached endpoints again, and keep for cone copies those that
# still differ. A proved pair on a reached net no longer holds.
foreach net $reached_nets {
  foreach pair [dict keys $eco::equal_pairs [list $net *]] {
    dict unset eco::equal_pairs $pair
  }
}
eco::forget_frozen
set eco::walked [dict create]
set changed_ends [dict create {*}[concat {*}[lmap end $changed {list $end 1}]]]
set left {}
foreach end [lsort -unique [concat $changed $reached]] {
  if {![dict exists $patched_ends $end] || ([lindex $end 0] eq "port" && [string match scan_out* [lindex $end 1]])} {
    continue
  }
  set frozen_net [end_net $frozen_cells $block $end]
  set patched_net [end_net $patched_cells $netlist $end]
  if {$frozen_net eq "NULL" || $patched_net eq "NULL" || ![eco::walk $frozen_net $patched_net 1]} {
    lappend left $end
  }
}

# Prove the endpoints that the walk cannot match gate for gate, since a pair
# proved before the rewiring may sit on a net that the rewiring reaches
set pairs {}
set labels [dict create]
foreach end $left {
  set frozen_net [end_net $frozen_cells $block $end]
  set patched_net [end_net $patched_cells $netlist $end]
  if {$frozen_net ne "NULL" && $patched_net ne "NULL"} {
    set label "pair_[dict size $labels]"
    lappend pairs $label [list $frozen_net 0] $patched_net
    dict set labels $label $end
  }
}
set proved [dict create]
foreach label [eco::prove $pairs $libraries $::env(OBJECTS_DIR) $::env(NUM_CORES)] {
  dict set proved [dict get $labels $label] 1
}
progress "[dict size $proved] of [llength $left] endpoints that the walk leaves proved after the rewiring"
set left [lmap end $left {expr {[dict exists $proved $end] ? [continue] : $end}}]
progress "[llength $left] endpoints left for cone copies, [llength [lmap end $left {expr {[dict exists $changed_ends $end] ? [continue] : $end}}]] of them reached from the rewired pins"
set changed $left

# Copy the cones of the changed endpoints
foreach end $changed {
  lassign $end name pin
  if {$name eq "port"} {
    set patched_net [[$netlist findBTerm $pin] getNet]
    reconnect [$block findBTerm $pin] [realize $patched_net]
  } else {
    set patched_net [[[dict get $patched_cells $name] findITerm $pin] getNet]
    reconnect [[dict get $frozen_cells $name] findITerm $pin] [realize $patched_net]
  }
}

# Connect the data inputs of the added registers and clock gates, whose cones
# may add more of them
for {set index 0} {$index < [llength $new_sequential]} {incr index} {
  lassign [lindex $new_sequential $index] inst patched_inst
  foreach iterm [eco::endpoint_pins $patched_inst] {
    if {[$iterm getNet] ne "NULL"} {
      [$inst findITerm [[$iterm getMTerm] getName]] connect [realize [$iterm getNet]]
    }
  }
}
foreach name $added_cells {
  if {![dict exists $copies [dict get $patched_cells $name]]} {
    error "eco: the patched netlist's $name is read by nothing, so the ECO does not add it"
  }
}
progress "copied [llength $new_cells] cells, [llength $new_sequential] of them registers or clock gates"

# Return the chain and place of a flop, or "" when no chain passes it
set chained [dict create]
dict for {chain flops} $chains {
  foreach flop $flops {
    dict set chained $flop 1
  }
}
proc chain_place {name} {
  if {![dict exists $::chained $name]} {
    return ""
  }
  dict for {chain flops} $::chains {
    set index [lsearch -exact $flops $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  return ""
}

# Return the pin that a chain's flop feeds: the next flop's scan input or the
# chain's output port
proc chain_successor {chain index} {
  set flops [dict get $::chains $chain]
  if {$index + 1 < [llength $flops]} {
    return [[$::block findInst [lindex $flops [expr {$index + 1}]]] findITerm SI]
  }
  return [$::block findBTerm "scan_out\[$chain\]"]
}

# Take the removed registers out of their chains and out of the layout
set removed_names {}
foreach name $removed_cells {
  set inst [dict get $frozen_cells $name]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    error "eco: the patched netlist drops [$inst getName], which is no register"
  }
  set place [chain_place [$inst getName]]
  if {$place ne ""} {
    lassign $place chain index
    set previous [[root_pin [$inst findITerm SI]] getNet]
    set next [root_pin [chain_successor $chain $index]]
    if {[string match *dbBTerm* $next]} {
      drive_port $next $previous
    } else {
      move_pin $next $previous
    }
    dict set chains $chain [lreplace [dict get $chains $chain] $index $index]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set left_nets [$iterm getNet] 1
      dict set rewired_nets [[$iterm getNet] getName] 1
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}

# Sweep the gates that drive nothing any more
set swept {}
set destroyed [dict create]
set work [dict keys $left_nets]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $destroyed $net] || [llength [input_pins_of_net $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set drive [eco::driver $net]
  if {$drive ne ""} {
    set inst [$drive getInst]
    if {![eco::is_logic $inst] || [dict exists $is_new $inst]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set output_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $output_net ne "NULL" && $output_net ne $net &&
          ([llength [input_pins_of_net $output_net]] || [llength [$output_net getBTerms]])} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial] && $other ne $net} {
        lappend work $other
        dict set rewired_nets [$other getName] 1
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict set rewired_nets [$net getName] 1
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
progress "swept [llength $swept] gates that drove nothing, removed [llength $removed_names] registers"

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
