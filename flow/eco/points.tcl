# Functional ECO from a list of changes at named pins

source [file join [file dirname [info script]] setup.tcl]

# Start the records that placement and routing read
set new_cells {}
set is_new [dict create]
set new_sequential {}
set copies [dict create]
set clock_changed {}
set changed {}
set rewired_pins {}
set rewired_nets [dict create]
set removed_names {}
set swept {}

# Return the net in front of the buffers that drive a net
proc root_net {net} {
  while 1 {
    set drive [eco::driver $net]
    if {$drive eq "" || ![eco::is_buffer [$drive getInst]]} {
      return $net
    }
    set net [[lindex [input_pins [$drive getInst]] 0] getNet]
  }
}

# Return the output of a single-output cell
proc output_pin {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

# Return the gates that a net reaches, through buffers
proc gate_loads {net} {
  set gates {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [input_pins_of_net $net] {
      set inst [$iterm getInst]
      if {[eco::is_buffer $inst]} {
        lappend work [[output_pin $inst] getNet]
      } else {
        lappend gates $inst
      }
    }
  }
  return [lsort -unique $gates]
}

# Return what a gate computes from which nets: its truth table, and for each
# group of pins that can be swapped, the sorted nets in front of their buffers
proc gate_signature {inst} {
  set function [eco::master_function [[$inst getMaster] getName]]
  if {[dict size $function] != 1} {
    return ""
  }
  lassign [lindex [dict values $function] 0] inputs table classes
  set signature [list $table]
  foreach class $classes {
    set roots {}
    foreach index $class {
      set net [[$inst findITerm [lindex $inputs $index]] getNet]
      lappend roots [expr {$net eq "NULL" ? "" : [[root_net $net] getName]}]
    }
    lappend signature [lsort $roots]
  }
  return $signature
}

# Return a gate and its copies: the gates that compute the same function of
# the same nets, such as the clones that the repair made
proc gate_copies {inst} {
  set signature [gate_signature $inst]
  if {$signature eq ""} {
    return [list $inst]
  }
  set first [lindex [input_pins $inst] 0]
  set copies {}
  foreach gate [gate_loads [root_net [$first getNet]]] {
    if {$gate eq $inst || [gate_signature $gate] eq $signature} {
      lappend copies $gate
    }
  }
  return $copies
}

# Move an input of a gate and of its copies from a net to another net. The
# nets are named as in the synthesized netlist and are matched in front of any
# buffers. Where the repair swapped equivalent pins, the pin of the same group
# that carries the net is moved.
proc change_pin {instance pin from to} {
  set inst [$::block findInst $instance]
  set from_net [$::block findNet $from]
  set to_net [$::block findNet $to]
  foreach {object name} [list $inst $instance $from_net $from $to_net $to] {
    if {$object eq "NULL"} {
      error "eco: $name is not in the frozen database"
    }
  }
  foreach gate [gate_copies $inst] {
    set function [eco::master_function [[$gate getMaster] getName]]
    lassign [lindex [dict values $function] 0] inputs table classes
    set index [lsearch -exact $inputs $pin]
    if {$index < 0} {
      error "eco: [$gate getName] has no input $pin"
    }
    foreach class $classes {
      if {$index in $class} {
        set group $class
      }
    }
    set carriers {}
    foreach other [concat $index [lsearch -all -inline -not -exact $group $index]] {
      set iterm [$gate findITerm [lindex $inputs $other]]
      if {[$iterm getNet] ne "NULL" && [root_net [$iterm getNet]] eq $from_net} {
        lappend carriers $iterm
      }
    }
    if {![llength $carriers]} {
      error "eco: no pin of [$gate getName] that can stand for $pin carries $from"
    }
    set iterm [lindex $carriers 0]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $to_net
    dict set ::rewired_nets [$old_net getName] 1
    dict set ::rewired_nets $to 1
    lappend ::rewired_pins [list [$gate getName]/[[$iterm getMTerm] getName] $to]
  }
}

# Add a cell with its pins on named nets. Nets named eco_* are made where
# they don't exist.
proc add_cell {master_name instance connections} {
  set master [$::database findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $instance]
  foreach {pin net_name} $connections {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" && [string match eco_* $net_name]} {
      set net [odb::dbNet_create $::block $net_name]
    } elseif {$net eq "NULL"} {
      error "eco: $net_name is not in the frozen database"
    }
    [$inst findITerm $pin] connect $net
    dict set ::rewired_nets $net_name 1
  }
  lappend ::new_cells $inst
  dict set ::is_new $inst 1
}

# Remove a gate that drives nothing any more, with its output net and the
# buffers behind it that the repair made
proc remove_cell {instance} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: $instance is not in the frozen database"
  }
  set net [[output_pin $inst] getNet]
  foreach iterm [input_pins_of_net $net] {
    if {[eco::is_buffer [$iterm getInst]]} {
      remove_cell [[$iterm getInst] getName]
    }
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    error "eco: $instance still drives [$net getName]"
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
      dict set ::rewired_nets [$pin_net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend ::swept $instance
}

source $::env(ECO_CHANGE_SCRIPT)
progress "applied $::env(ECO_CHANGE_SCRIPT): [llength $rewired_pins] pins rewired, [llength $new_cells] cells added, [llength $swept] removed"

source [file join [file dirname [info script]] place_route.tcl]
