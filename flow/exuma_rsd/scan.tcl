# Top scan chains
#
# The top's own registers form chains 20 to 22 on core_clk and chain 23 on fabric_clk.
# After the floorplan every plain flop becomes its scan twin (SDFH, same inverted output,
# SE on scan_en) and the chains are joined in name order. After global placement the same
# procedure joins them again in order of location. A synchronizer's first stage is always
# followed in its chain by its second stage, so no chain ends on it.

set chain_ports {core_clk {20 21 22} fabric_clk {23}}

# Return the clock port behind a clock pin, through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the flop that a synchronizer's first stage feeds, directly or through inverters and
# buffers, leaving out the scan inputs that an earlier join connected
proc scan_second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return "NULL"
    }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return "NULL"
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return "NULL"
}

# Return the net behind an input port's buffers
proc scan_chain_head {port} {
  set net [$port getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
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

# Join the scan flops of each domain into its chains, in the given order
proc scan_join {flops_by_port} {
  upvar 1 chain_ports chain_ports
  set block [ord::get_db_block]
  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  dict for {clock chains} $chain_ports {
    set ordered {}
    set followers [dict create]
    foreach inst [dict get $flops_by_port $clock] {
      if {[string match *first_stage* [$inst getName]]} {
        set second [scan_second_stage $inst]
        if {$second ne "NULL"} {
          dict set followers [$inst getName] $second
        }
      }
    }
    # Leave each second stage out until its first stage has been placed
    set placed [dict create]
    dict for {first second} $followers {
      dict set placed [$second getName] 1
    }
    foreach inst [dict get $flops_by_port $clock] {
      if {[dict exists $placed [$inst getName]]} continue
      lappend ordered $inst
      dict set placed [$inst getName] 1
      if {[dict exists $followers [$inst getName]]} {
        lappend ordered [dict get $followers [$inst getName]]
      }
    }

    set count [llength $chains]
    set per_chain [expr {([llength $ordered] + $count - 1) / $count}]
    set start 0
    foreach chain $chains {
      set end [expr {min($start + $per_chain, [llength $ordered]) - 1}]
      # Keep a first stage and its second stage in one chain
      if {$end < [llength $ordered] - 1 && [dict exists $followers [[lindex $ordered $end] getName]]} {
        incr end
      }
      set members [lrange $ordered $start $end]
      set start [expr {$end + 1}]

      set previous [scan_chain_head [$block findBTerm "scan_in\[$chain\]"]]
      foreach inst $members {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # Drive the output port from the last flop, through its port buffer once there is one,
      # and remove the tie cell that held it low
      set port [$block findBTerm "scan_out\[$chain\]"]
      set tail_net [$port getNet]
      set tail "NULL"
      foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tail $iterm
        }
      }
      if {$tail ne "NULL" && [string match BUFx* [[[$tail getInst] getMaster] getName]]} {
        set buffer_input [[$tail getInst] findITerm A]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
      } else {
        set old_net $tail_net
        $port disconnect
        $port connect $previous
      }
      if {$old_net ne "NULL" && $old_net ne $previous} {
        foreach iterm [$old_net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
              odb::dbInst_destroy [$iterm getInst]
            }
          }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
      utl::info FLW 930 "scan chain $chain on $clock: [llength $members] flops"
      puts $report "chain $chain scan_in\[$chain\] [llength $members] flops, output QN inverted at each"
      foreach inst $members {
        puts $report "  [$inst getName]"
      }
    }
  }
  close $report
}

# Collect the top's scan flops by clock port
proc scan_flops_by_port {} {
  upvar 1 chain_ports chain_ports
  set flops_by_port [dict create]
  dict for {clock chains} $chain_ports {
    dict set flops_by_port $clock {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_by_port $clock]} {
      utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    dict lappend flops_by_port $clock $inst
  }
  return $flops_by_port
}
