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

# Return the number of scan flops and their mean clock arrival in ps
proc register_arrival {block} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set total [expr {$total + [rise_arrival [$inst getName]/CLK]}]
      incr count
    }
  }
  if {!$count} {
    error "clock_procs: no scan flop clock pins found"
  }
  return [list $count [expr {$total / $count}]]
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

# Swap every clock gate to a stronger one of the same flavour. The wrappers'
# ICGx1 drives its branch with about 130 ps of slew at SS, 100 ps of delay.
proc strengthen_clock_gates {from to} {
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    error "clock: no master $to"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock: $count clock gates from $from to $to"
}

# Return the register clock pins below a net, grouped by the clock gate, or
# the branch of a split gate, that they are behind, with "" for the ungated
# ones
proc gate_groups {net} {
  set groups [dict create]
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        dict lappend groups $gate [$inst getName]/CLK
      } elseif {[regexp {^(BUF|CLKBUF|INV|ICG)} $master]} {
        set next_gate $gate
        if {[string match ICG* $master] || [regexp {_branch_[0-9]+$} [$inst getName]]} {
          set next_gate [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next_gate]
          }
        }
      }
    }
  }
  return $groups
}

# Return the input pin of a group's clock gate or branch buffer
proc group_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Return whether a load's branch reaches a clock gate
proc branch_has_gate {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|CLKBUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
          if {[branch_has_gate $load]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Put count buffers between a net and one of its loads, spread evenly on the
# way from the net's driver to the load. Placed beside the load, a chain left
# the whole wire from a leaf buffer to a far clock gate on one net: 120 um
# that read 78 ps at the tree and 204 ps with 400 ps of slew at global route
# (runs/rsd_lookup_route_1.rst).
proc insert_before {iterm count master prefix} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  set previous [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set from_x $x
  set from_y $y
  foreach driver [$previous getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [[$driver getInst] getLocation] from_x from_y
    }
  }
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
    set fraction [expr {($k + 1.0) / ($count + 1.0)}]
    $inst setLocation [expr {int($from_x + $fraction * ($x - $from_x))}] [expr {int($from_y + $fraction * ($y - $from_y))}]
    $inst setPlacementStatus PLACED
    set previous $output
  }
  $iterm disconnect
  $iterm connect $previous
}

# Find the branch of a net that leads to registers and no clock gate: walk down
# until exactly one load does. Returns the load, or "" where there is none.
proc ungated_branch {net} {
  set current $net
  for {set depth 0} {$depth < 8} {incr depth} {
    set free {}
    set mixed {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![branch_has_gate $iterm]} {
        lappend free $iterm
      } elseif {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend mixed $iterm
      }
    }
    if {[llength $free] == 1} {
      return [lindex $free 0]
    } elseif {![llength $free] && [llength $mixed] == 1} {
      set current [[[[lindex $mixed 0] getInst] findITerm Y] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Balance the branches of a clock: delay each clock gate's input, and the
# ungated registers' branch, until every group's mean meets the latest one.
# The builder balances the gates' inputs with the registers and leaves out
# each gate's own branch, which differ by up to 200 ps.
proc balance_clock_gates {net} {
  set groups [gate_groups $net]
  if {[dict size $groups] < 2} {
    puts "clock: [$net getName] has one group of registers, nothing to balance"
    return
  }
  set ungated_load [ungated_branch $net]
  for {set round 0} {$round < 3} {incr round} {
    set means [dict create]
    dict for {gate pins} $groups {
      dict set means $gate [mean_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "clock: round %d, %d groups of %s from %.1f to %.1f ps" $round [dict size $groups] \
      [$net getName] $earliest $latest]
    set inserted 0
    dict for {gate mean} $means {
      set count [expr {int(($latest - $mean) / 21.0 + 0.3)}]
      if {$count < 1} {
        continue
      }
      if {$gate eq ""} {
        if {$ungated_load eq ""} {
          puts "clock: the ungated registers of [$net getName] have no branch of their own, left early"
          continue
        }
        insert_before $ungated_load $count BUFx12_ASAP7_75t_L clock_balance
      } else {
        insert_before [group_pin $gate] $count BUFx12_ASAP7_75t_L clock_balance
      }
      incr inserted $count
    }
    puts "clock: round $round, $inserted delay buffers"
    if {!$inserted} {
      return
    }
    estimate_parasitics -placement
  }
}

# Take a buffer out of a clock net: its loads move to its input net
proc bypass_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Take out the delay buffers with which the builder balanced the registers'
# tree against the clock gates' inputs
proc remove_delay_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      bypass_buffer $inst
      incr count
    }
  }
  puts "clock: $count delay buffers of the builder taken out"
}

# Take out clock buffers whose output drives nothing, until none is left, and
# return how many went
proc remove_dead_clock_buffers {} {
  set block [ord::get_db_block]
  set count 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr count
        set found 1
      }
    }
  }
  return $count
}

# Collect the buffer outputs of the ungated tree below a net, with their
# arrival and place. The SRAMs must stay off the clock gates' branches.
proc ungated_drivers {net} {
  set drivers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] || [string match *_clock_buffer [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lassign [$output getAvgXY] found x y
      lappend drivers [list $next [rise_arrival [$inst getName]/Y] $x $y]
      lappend nets $next
    }
  }
  return $drivers
}

# Return the ungated tree net whose arrival, with the wire to a pin at (x, y)
# and a buffer beside the pin, comes nearest to a goal, and that prediction
set ::wire_ps_per_um 0.3
set ::buffer_ps 20.0
proc best_source {drivers pin_x pin_y goal} {
  set best ""
  set best_cost 1e9
  foreach driver $drivers {
    lassign $driver net arrival x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set predicted [expr {$arrival + $::wire_ps_per_um * $distance + $::buffer_ps}]
    set cost [expr {abs($predicted - $goal) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $predicted]
    }
  }
  return $best
}

# Move every register that hangs on a branch net of the tree (a net that also
# drives clock buffers) to the nearest leaf net below that branch, and return
# how many moved. Taking out the builder's delay buffers leaves such registers
# behind, up to 60 ps before the registers' mean.
proc registers_to_leaves {net} {
  set moved 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers {}
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers $iterm
      } elseif {[regexp {^(BUF|CLKBUF)} $master] && ![string match *_clock_buffer [[$iterm getInst] getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[string match ICG* $master]} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
    if {![llength $buffers]} {
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 1e12
      foreach inst $buffers {
        set leaf [leaf_below [$inst findITerm Y] $x $y]
        if {$leaf eq ""} {
          continue
        }
        lassign $leaf leaf_net distance
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf_net
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

# Return the leaf net below a buffer output that comes nearest to (x, y),
# with its distance in dbu to the nearest register on it, or "" where there
# is none
proc leaf_below {output x y} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set buffers {}
  set best ""
  set best_distance 1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CLKBUF)} $master] && ![string match *_clock_buffer [$inst getName]]} {
      lappend buffers $inst
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $net $distance]
      }
    }
  }
  if {![llength $buffers]} {
    return $best
  }
  set best ""
  set best_distance 1e12
  foreach inst $buffers {
    set leaf [leaf_below [$inst findITerm Y] $x $y]
    if {$leaf ne "" && [lindex $leaf 1] < $best_distance} {
      set best $leaf
      set best_distance [lindex $leaf 1]
    }
  }
  return $best
}

# Split points {item x y} where they leave a gap wider than gap (dbu) across x
# or y, again and again, and return the groups
proc split_by_gaps {points gap} {
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $points]
    for {set k 1} {$k < [llength $sorted]} {incr k} {
      set step [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
      if {$step > $gap} {
        return [concat [split_by_gaps [lrange $sorted 0 [expr {$k - 1}]] $gap] \
          [split_by_gaps [lrange $sorted $k end] $gap]]
      }
    }
  }
  return [list $points]
}

# Return the centre {x y} of points {item x y}
proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Join the branches that cts_pre split by place back to their clock gate: the
# builder's buffers between a gate and its branch buffers and the dummy loads
# on their nets are taken out, and where the builder gave a branch a root
# buffer of its own, that buffer replaces the branch buffer and takes its
# name, so that the gate drives the root of each branch's tree. Returns how
# many gates were joined.
proc join_branches {} {
  set block [ord::get_db_block]
  set joined 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    if {[$block findInst [$gate getName]_branch_0] eq "NULL"} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set branches {}
    set between {}
    set nets [list $gated]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string first [$gate getName]_branch_ [$inst getName]] == 0} {
          lappend branches $inst
        } elseif {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
          lappend between $inst
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match clkload* [$inst getName]]} {
          lappend between $inst
        } else {
          error "clock: [$inst getName] between [$gate getName] and its branch buffers"
        }
      }
    }
    foreach branch $branches {
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $gated
      set output [[$branch findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set root [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![regexp {^(BUF|CLKBUF)} [[$root getMaster] getName]]} {
        continue
      }

      # Let the root of the branch's tree take the branch buffer's place and name
      set name [$branch getName]
      [lindex $loads 0] disconnect
      [lindex $loads 0] connect $gated
      odb::dbInst_destroy $branch
      odb::dbNet_destroy $output
      $root rename $name
    }
    foreach inst $between {
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
    }
    incr joined
  }
  return $joined
}

# Return the clock buffers below a net with their depth, through buffers and
# clock gates, leaving out the SRAMs' own buffers
proc tree_buffers {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CLKBUF|ICG)} $master] || [string match *_clock_buffer [$inst getName]]} {
        continue
      }
      if {![string match ICG* $master]} {
        lappend found [list $inst $depth]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Move every clock buffer below a net to the centre of its loads, the deepest
# first, where it sits more than limit um from it, and take the builder's dummy
# loads off the nets of the buffers that moved. Returns how many moved. The
# builder leaves a buffer at its H-tree point, which on the lookup lay up to
# 100 um from its loads.
proc centre_clock_buffers {net limit} {
  set moved 0
  foreach entry [lsort -integer -decreasing -index 1 [tree_buffers $net]] {
    set inst [lindex $entry 0]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set points {}
    set dummies {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    if {![llength $points]} {
      continue
    }
    lassign [centre $points] x y
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) <= [ord::microns_to_dbu $limit]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    incr moved
  }
  return $moved
}

# Cut each group of points {item x y} that spans more than limit (dbu) across
# x or y at the widest gap in the middle half of its longer side, again and
# again, and return the groups
proc bisect_places {places limit} {
  set result {}
  foreach place $places {
    lappend result {*}[bisect_place $place $limit]
  }
  return $result
}

# Cut one group for bisect_places
proc bisect_place {points limit} {
  set count [llength $points]
  set extents {}
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $points]
    lappend extents [expr {[lindex $sorted end $axis] - [lindex $sorted 0 $axis]}]
  }
  set axis [expr {[lindex $extents 0] >= [lindex $extents 1] ? 1 : 2}]
  if {[lindex $extents [expr {$axis - 1}]] <= $limit || $count < 8} {
    return [list $points]
  }
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {$count / 2}]
  set widest -1
  for {set k [expr {$count / 4}]} {$k <= 3 * $count / 4} {incr k} {
    set step [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
    if {$step > $widest} {
      set widest $step
      set cut $k
    }
  }
  return [concat [bisect_place [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [bisect_place [lrange $sorted $cut end] $limit]]
}

# Return whether a clock buffer or gate feeds clock gates alone
proc feeds_gates_only {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 1
  }
  if {![regexp {^(BUF|CLKBUF)} $master]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# Drive a place of clock pins from a new buffer on the net that fed them,
# placed at their centre, and return the buffer
proc place_buffer {master input place name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach point $place {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $net
  }
  $buffer setLocation {*}[centre $place]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give each place of the loads of the clock gates' tree a buffer of its own,
# where a branch net's loads span more than limit um, and return how many
# buffers went in. Every load of the net gains the same buffer, so the net's
# loads stay level with each other.
proc split_gate_tree {net limit master} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  set added 0
  foreach entry [tree_buffers $net] {
    set output [[[lindex $entry 0] findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set points {}
    set others 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {![feeds_gates_only [$iterm getInst]]} {
        incr others
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    if {$others || [llength $points] < 2} {
      continue
    }
    set places [bisect_places [split_by_gaps $points [ord::microns_to_dbu $limit]] [ord::microns_to_dbu $limit]]
    if {[llength $places] < 2} {
      continue
    }
    foreach place $places {
      place_buffer $lib_master $output $place clock_split_$added clock_split_${added}_net
      incr added
    }
  }
  return $added
}
