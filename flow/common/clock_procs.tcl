# Clock tree procedures shared by the levels' hooks

# Return the latest rising arrival at a pin, in ps
proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no pin $pin_name"
  }
  # Bring the arrivals up to date
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "clock: no arrival at $pin_name"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Return the register clock pins that a clock net reaches through buffers,
# inverters and clock gates, as instance/pin names
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[regexp {^(BUF|CLKBUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Return the mean rising arrival over pins, in ps
proc mean_arrival {pins} {
  if {![llength $pins]} {
    error "clock: no sinks to measure"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put count buffers of a master in a chain behind a net, placed from (x, y) in
# um along a step, and move the net's loads to the chain's end. Returns the
# chain's last net.
proc insert_chain {net count master prefix x y {step_x 0.0} {step_y 1.0}} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "clock: no master $master"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set previous $net
  for {set k 0} {$k < $count} {incr k} {
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $lib_master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu [expr {$x + $k * $step_x}]] [ord::microns_to_dbu [expr {$y + $k * $step_y}]]
    $inst setPlacementStatus PLACED
    set previous $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return $previous
}
