# Top scan chains by location

source [file join [file dirname [info script]] scan.tcl]

# Return the clock gate that drives a flop's clock, or "" for the ungated clock
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Order each domain's flops along 10 um stripes, alternating direction, with
# the flops of each clock gate together, so that neighbours in a chain share a
# branch of the clock tree
set stripe [ord::microns_to_dbu 10.0]
set flops_by_port [scan_flops_by_port]
dict for {clock flops} $flops_by_port {
  set groups [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    dict lappend groups [clock_gate_of $inst] [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered_groups {}
  dict for {gate members} $groups {
    set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
    set middle [lindex $members [expr {[llength $members] / 2}]]
    lappend ordered_groups [list [lindex $middle 1] [lindex $middle 2] $members]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $ordered_groups]] {
    foreach member [lindex $group 2] {
      lappend ordered [lindex $member 0]
    }
  }
  dict set flops_by_port $clock $ordered
}
scan_join $flops_by_port
