# Functional ECO: the frozen database, the patched netlist and shared procedures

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
