# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count 4
set stripe [ord::microns_to_dbu 10.0]

# Return the net behind an input port's buffers
proc chain_head {port} {
  set net [$port getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUFx* [[$buffer getMaster] getName]]} {
      return $net
    }
    set net [[$buffer findITerm Y] getNet]
  }
}

# Return the input of the innermost buffer ahead of an output port, or the port itself
proc chain_tail {port} {
  set net [$port getNet]
  set tail $port
  while {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      break
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match BUFx* [[$buffer getMaster] getName]]} {
      break
    }
    set tail [$buffer findITerm A]
    set net [$tail getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      break
    }
  }
  return $tail
}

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

# Order the scan flops along stripes, alternating direction, with the flops of
# each clock gate together. Neighbours in a chain then share a branch of the
# clock tree, so that shift paths need few hold buffers; the first stitch, by
# location alone, needed one on most scan inputs.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    dict lappend groups [clock_gate_of $inst] [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
}
set ordered_groups {}
dict for {gate members} $groups {
  set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
  set middle [lindex $members [expr {[llength $members] / 2}]]
  lappend ordered_groups [list [lindex $middle 1] [lindex $middle 2] $members]
}
set flops {}
foreach group [lsort -integer -index 0 [lsort -integer -index 1 $ordered_groups]] {
  foreach member [lindex $group 2] {
    lappend flops [lindex $member 0]
  }
}
puts "scan_stitch: [dict size $groups] clock gate groups"
puts "scan_stitch: [llength $flops] scan flops"

foreach inst $flops {
  [$inst findITerm SI] disconnect
}

# Cut the order into chains of equal length and stitch each one
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set members [lrange $flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set previous [chain_head [$block findBTerm "scan_in\[$k\]"]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the output port, or its port buffer, from the last flop
  [chain_tail [$block findBTerm "scan_out\[$k\]"]] connect $previous

  puts $report "chain $k scan_in\[$k\] [llength $members] flops, output QN inverted at each"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "scan_stitch: chain $k has [llength $members] flops"
}
close $report

# Connect the supplies of the port buffers that global placement added
global_connect
