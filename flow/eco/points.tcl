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

# Move an input pin from the net that the list expects to another net
proc change_pin {instance pin from to} {
  set iterm [[$::block findInst $instance] findITerm $pin]
  set current [[$iterm getNet] getName]
  if {$current ne $from} {
    error "eco: $instance/$pin is on $current, not $from"
  }
  $iterm disconnect
  $iterm connect [$::block findNet $to]
  dict set ::rewired_nets $from 1
  dict set ::rewired_nets $to 1
  lappend ::rewired_pins [list $instance/$pin $to]
}

# Add a cell with its pins on named nets, new nets where they don't exist
proc add_cell {master_name instance connections} {
  set master [$::database findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $instance]
  foreach {pin net_name} $connections {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set ::rewired_nets $net_name 1
  }
  lappend ::new_cells $inst
  dict set ::is_new $inst 1
}

# Remove a gate that drives nothing any more, with its output net
proc remove_cell {instance} {
  set inst [$::block findInst $instance]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::rewired_nets [$net getName] 1
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          error "eco: $instance still drives [$net getName]"
        }
        set dead_net $net
      }
    }
  }
  odb::dbInst_destroy $inst
  if {[info exists dead_net]} {
    odb::dbNet_destroy $dead_net
  }
  lappend ::swept $instance
}

source $::env(ECO_CHANGE_SCRIPT)
progress "applied $::env(ECO_CHANGE_SCRIPT): [llength $rewired_pins] pins rewired, [llength $new_cells] cells added, [llength $swept] removed"

source [file join [file dirname [info script]] place_route.tcl]
