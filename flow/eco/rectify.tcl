# Rectification points for the functional ECO

# A small RTL change reaches many registers when it changes a signal that
# selects their next state, as a bin's allocation does for its record. Copying
# the cone of each such register gives every bit its own new gates. Instead the
# frozen and patched cones of a changed endpoint are walked down side by side
# through gates of the same function, and the input pins where the two first
# differ are rewired to a copy of the patched signal.

namespace eval eco {
  variable walked [dict create]
  variable rectify_pins [dict create]
  variable equal_pairs [dict create]
  variable candidates [dict create]
  variable tried_pairs [dict create]
}

# Tell an inverter
proc eco::is_inverter {inst} {
  return [is_single $inst 1]
}

# Return the net after the buffers and pairs of inverters in front of it
proc eco::strip {net} {
  while {$net ne "NULL"} {
    set drive [driver $net]
    if {$drive eq ""} {
      return $net
    }
    set inst [$drive getInst]
    if {[is_buffer $inst]} {
      set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
      continue
    }
    if {![is_inverter $inst]} {
      return $net
    }
    set inner [strip [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]]
    set inner_drive [expr {$inner eq "NULL" ? "" : [driver $inner]}]
    if {$inner_drive eq "" || ![is_inverter [$inner_drive getInst]]} {
      return $net
    }
    set net [[lindex [lmap pin [[$inner_drive getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  return $net
}

# Tell whether a frozen net carries a patched one: the same number, a proved
# pair, or the net that the ECO has already made for it
proc eco::carries {frozen_net patched_net} {
  variable equal_pairs
  if {$frozen_net eq "NULL" || $patched_net eq "NULL"} {
    return [expr {$frozen_net eq $patched_net}]
  }
  if {[net_number frozen $frozen_net] == [net_number patched $patched_net] ||
      [dict exists $equal_pairs [list $frozen_net $patched_net]]} {
    return 1
  }
  return [expr {[dict exists $::realized $patched_net] && [dict get $::realized $patched_net] eq $frozen_net}]
}

# Walk a frozen and a patched net down together. Return 1 when they carry the
# same function once the pins collected in rectify_pins are rewired, or 0 when
# the two differ at this net itself. With check set, nothing is collected and
# 0 means that the pair differs somewhere below.
proc eco::walk {frozen_net patched_net {check 0}} {
  variable walked
  variable rectify_pins
  if {[carries $frozen_net $patched_net]} {
    return 1
  }
  set key [list $check $frozen_net $patched_net]
  if {[dict exists $walked $key]} {
    lassign [dict get $walked $key] status added
    if {$status} {
      return [add_pins $added]
    }
    return 0
  }
  dict set walked $key {0 {}}
  set frozen_net [strip $frozen_net]
  set patched_net [strip $patched_net]
  if {[carries $frozen_net $patched_net]} {
    dict set walked $key {1 {}}
    return 1
  }

  # Offer a pair that simulates alike for the next proof, since synthesis
  # often maps one function differently on each side
  variable candidates
  variable tried_pairs
  set pair [list $frozen_net $patched_net]
  if {!$check && ![dict exists $tried_pairs $pair]} {
    set value [net_value patched $patched_net]
    if {![is_degenerate $value] && [net_value frozen $frozen_net] == $value} {
      dict set candidates $pair 1
    }
  }
  set frozen_drive [driver $frozen_net]
  set patched_drive [driver $patched_net]
  if {$frozen_drive eq "" || $patched_drive eq ""} {
    return 0
  }
  set frozen_inst [$frozen_drive getInst]
  set patched_inst [$patched_drive getInst]
  if {![is_logic $frozen_inst] || ![is_logic $patched_inst]} {
    return 0
  }
  set frozen_function [dict get [master_function [[$frozen_inst getMaster] getName]] [[$frozen_drive getMTerm] getName]]
  set patched_function [dict get [master_function [[$patched_inst getMaster] getName]] [[$patched_drive getMTerm] getName]]
  lassign $frozen_function inputs table classes
  lassign $patched_function patched_inputs patched_table
  if {$table != $patched_table || [llength $inputs] != [llength $patched_inputs]} {
    return 0
  }

  # Pair the inputs of each class of swappable pins, like ones first. The
  # rest of a class can be paired in any order, since the pins are
  # swappable; the order that rewires the fewest pins is taken.
  set saved $rectify_pins
  foreach class $classes {
    set frozen_pins [lmap index $class {$frozen_inst findITerm [lindex $inputs $index]}]
    set patched_nets [lmap index $class {[$patched_inst findITerm [lindex $patched_inputs $index]] getNet}]
    set left {}
    foreach pin $frozen_pins {
      set found -1
      for {set index 0} {$index < [llength $patched_nets]} {incr index} {
        if {[carries [$pin getNet] [lindex $patched_nets $index]]} {
          set found $index
          break
        }
      }
      if {$found < 0} {
        lappend left $pin
      } else {
        set patched_nets [lreplace $patched_nets $found $found]
      }
    }
    if {![llength $left]} {
      continue
    }
    set orders [expr {[llength $left] <= 3 ? [permutations $patched_nets] : [list $patched_nets]}]
    set best ""
    set best_cost 0
    foreach order $orders {
      set before $rectify_pins
      set cost [pair_up $left $order $check]
      if {$cost >= 0} {
        set cost [expr {[dict size $rectify_pins] - [dict size $before]}]
      }
      set rectify_pins $before
      if {$cost >= 0 && ($best eq "" || $cost < $best_cost)} {
        set best $order
        set best_cost $cost
      }
    }
    if {$best eq "" || [pair_up $left $best $check] < 0} {
      set rectify_pins $saved
      return 0
    }
  }
  set added [dict create]
  dict for {pin net} $rectify_pins {
    if {![dict exists $saved $pin]} {
      dict set added $pin $net
    }
  }
  dict set walked $key [list 1 $added]
  return 1
}

# Add the pins that an earlier walk collected, unless a pin is already taken
# by another signal
proc eco::add_pins {added} {
  variable rectify_pins
  dict for {pin net} $added {
    if {[dict exists $rectify_pins $pin] &&
        [net_number patched [dict get $rectify_pins $pin]] != [net_number patched $net]} {
      return 0
    }
  }
  set rectify_pins [dict merge $rectify_pins $added]
  return 1
}

# Return the endpoints and nets that a set of pins reaches through gates
proc eco::fanout {pins} {
  set ends [dict create]
  set nets [dict create]
  set work [lmap pin $pins {$pin getInst}]
  set seen [dict create]
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    if {![is_logic $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      dict set nets $net 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[is_logic $load_inst]} {
          lappend work $load_inst
        } else {
          dict set ends [list [register_name [$load_inst getName]] [[$load getMTerm] getName]] 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set ends [list port [$bterm getName]] 1
        }
      }
    }
  }
  return [list [dict keys $ends] [dict keys $nets]]
}

# Forget the numbers and values of the frozen side
proc eco::forget_frozen {} {
  variable signatures
  variable values
  foreach name {signatures values} {
    set kept [dict create]
    dict for {key value} [set $name] {
      if {[lindex $key 0] ne "frozen"} {
        dict set kept $key $value
      }
    }
    set $name $kept
  }
}

# Walk pins against patched nets in order, and rewire each pin whose pair
# differs at the pin. Return the number of pins rewired here, or -1 when a
# pair cannot be rewired (or, with check set, differs).
proc eco::pair_up {pins nets check} {
  variable rectify_pins
  set cost 0
  foreach pin $pins patched_input $nets {
    if {[walk [$pin getNet] $patched_input $check]} {
      continue
    }
    if {$check || $patched_input eq "NULL" || ([dict exists $rectify_pins $pin] &&
        [net_number patched [dict get $rectify_pins $pin]] != [net_number patched $patched_input]) ||
        ![private [$pin getInst]]} {
      return -1
    }
    dict set rectify_pins $pin $patched_input
    incr cost
  }
  return $cost
}

# List the orders of a short list
proc eco::permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    foreach rest [permutations [lreplace $items $index $index]] {
      lappend result [linsert $rest 0 [lindex $items $index]]
    }
  }
  return $result
}

# Tell a gate that reaches changed endpoints alone
proc eco::private {inst} {
  variable private_cache
  variable changed_set
  if {![info exists private_cache]} {
    set private_cache [dict create]
  }
  if {[dict exists $private_cache $inst]} {
    return [dict get $private_cache $inst]
  }
  set result 1
  foreach end [lindex [fanout [list [lindex [$inst getITerms] 0]]] 0] {
    if {![dict exists $changed_set $end]} {
      set result 0
      break
    }
  }
  dict set private_cache $inst $result
  return $result
}
