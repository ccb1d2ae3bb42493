# Functional ECO on the frozen routed database

source [file join [file dirname [info script]] setup.tcl]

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

source [file join [file dirname [info script]] place_route.tcl]
