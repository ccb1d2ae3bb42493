# Top clock tree procedures

# Insert count buffers of master before a clock pin, spread from the net's
# driver towards the pin. Where that straight way crosses a partition, the
# chain stays beside the driver: placed over a partition, the buffers were
# legalized up to 78 um away into the nearest channels, and the chain ran
# back and forth over 470 um.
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

  # Find whether the way crosses a partition
  set spread 1
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$partition getBBox]
    for {set k 1} {$k <= $count} {incr k} {
      set fraction [expr {$k / ($count + 1.0)}]
      set point_x [expr {int($from_x + $fraction * ($x - $from_x))}]
      set point_y [expr {int($from_y + $fraction * ($y - $from_y))}]
      if {[$box xMin] < $point_x && $point_x < [$box xMax] && [$box yMin] < $point_y && $point_y < [$box yMax]} {
        set spread 0
      }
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
    set fraction [expr {$spread ? ($k + 1.0) / ($count + 1.0) : 0.0}]
    $inst setLocation [expr {int($from_x + $fraction * ($x - $from_x))}] [expr {int($from_y + $fraction * ($y - $from_y))}]
    $inst setPlacementStatus PLACED
    set previous $output
  }
  $iterm disconnect
  $iterm connect $previous
}

# Balance the leaves of a clock net's buffer tree: delay each leaf, or each
# register on a net that also drives buffers, until every leaf's mean meets
# the latest one, or the ceiling (ps) where a few leaves lie past it. The
# builder hung some top registers on its long repair wires and others two
# levels further down.
proc balance_leaves {net master {ceiling 1e9}} {
  for {set round 0} {$round < 2} {incr round} {
    set leaves [dict create]
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] || [string match DFF* $cell]} {
          dict lappend leaves $current $iterm
        } elseif {[regexp {^(BUF|CLKBUF|INV)} $cell] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set means [dict create]
    dict for {leaf iterms} $leaves {
      dict set means $leaf [mean_arrival [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
    }
    set latest [expr {min([tcl::mathfunc::max {*}[dict values $means]], $ceiling)}]
    puts [format "clock: round %d, %d leaves of %s from %.1f to %.1f ps" $round [dict size $leaves] [$net getName] \
      [tcl::mathfunc::min {*}[dict values $means]] $latest]

    # Delay a leaf buffer where it drives only registers, else each register
    set inserted 0
    dict for {leaf iterms} $leaves {
      set count [expr {int(([dict get $means $leaf] - $latest) / -21.0 + 0.3)}]
      if {$count < 1} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver ne "" && $loads == [llength $iterms] && [regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
        insert_before [$driver findITerm A] $count $master clock_leaf
        incr inserted $count
      } else {
        foreach iterm $iterms {
          insert_before $iterm $count $master clock_leaf
          incr inserted $count
        }
      }
    }
    puts "clock: round $round, $inserted leaf delay buffers"
    if {!$inserted} {
      return
    }
    estimate_parasitics -placement
  }
}

# Drive two halves of a row of clock nodes {pin x y} from a buffer each, down
# to one node a buffer, and return the two halves' nodes
proc join_halves {nodes master gated prefix} {
  set half [expr {[llength $nodes] / 2}]
  set result {}
  foreach part [list [lrange $nodes 0 [expr {$half - 1}]] [lrange $nodes $half end]] {
    if {[llength $part] == 1} {
      lappend result [lindex $part 0]
      continue
    }
    set pair [join_halves $part $master $gated $prefix]
    set index 0
    while {[[ord::get_db_block] findInst ${prefix}_join_$index] ne "NULL"} {
      incr index
    }
    set buffer [place_buffer $master $gated $pair ${prefix}_join_$index ${prefix}_join_${index}_clk]
    lappend result [list [$buffer findITerm A] {*}[centre $pair]]
  }
  return $result
}

# Rebuild the tree below a clock gate whose registers lie along a channel:
# take out the builder's buffers, cut the registers into places of at most
# limit um, drive each place from a buffer at its centre, and join the place
# buffers by halves along the channel up to the gate, each joining buffer at
# the centre of the two that it drives. The gate moves to the centre of the
# two halves. Returns the number of places. The builder's clusters of the
# launch FIFO held 30 registers each but spanned up to 256 um of LAUNCH, with
# 251 ps of slew at TT on their clock pins.
proc strip_tree {gate limit master} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  set gated [[$gate findITerm GCLK] getNet]

  # Collect the registers and the builder's cells below the gate
  set points {}
  set builder {}
  set nets [list $gated]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell] || [string match DFF* $cell]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      } elseif {[regexp {^(BUF|CLKBUF|INV|CKINV)} $cell]} {
        lappend builder $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        error "clock: [$inst getName] ($cell) below [$gate getName]"
      }
    }
  }
  if {![llength $points]} {
    error "clock: no registers below [$gate getName]"
  }

  # Take out the builder's cells and hang the registers on the gate
  foreach inst $builder {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  foreach point $points {
    [lindex $point 0] connect $gated
  }

  # Drive each place from a buffer of its own
  set places [bisect_places [split_by_gaps $points [ord::microns_to_dbu $limit]] [ord::microns_to_dbu $limit]]
  # Name the new nets without the gate's escaped brackets, which the SPEF
  # reader rejects
  set prefix [string map {\\ {} . _ [ _ ] _} [$gate getName]]
  set nodes {}
  foreach place $places {
    set index [llength $nodes]
    set buffer [place_buffer $lib_master $gated $place ${prefix}_place_$index ${prefix}_place_${index}_clk]
    lappend nodes [list [$buffer findITerm A] {*}[centre $place]]
  }

  # Join the places by halves along the channel's longer side
  set extent_x [expr {[tcl::mathfunc::max {*}[lmap node $nodes {lindex $node 1}]] - [tcl::mathfunc::min {*}[lmap node $nodes {lindex $node 1}]]}]
  set extent_y [expr {[tcl::mathfunc::max {*}[lmap node $nodes {lindex $node 2}]] - [tcl::mathfunc::min {*}[lmap node $nodes {lindex $node 2}]]}]
  set axis [expr {$extent_x > $extent_y ? 1 : 2}]
  set top $nodes
  if {[llength $nodes] > 2} {
    set top [join_halves [lsort -integer -index $axis $nodes] $lib_master $gated $prefix]
  }

  # Drive the two halves from a strong buffer beside the gate, with a repeater
  # half way to a half that lies more than 40 um away
  lassign [centre $top] centre_x centre_y
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set driven {}
  foreach node $top {
    lassign $node pin x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > [ord::microns_to_dbu 40.0]} {
      set index [llength $driven]
      set buffer [place_buffer $strong $gated [list $node] ${prefix}_half_$index ${prefix}_half_${index}_clk]
      set x [expr {($x + $centre_x) / 2}]
      set y [expr {($y + $centre_y) / 2}]
      $buffer setLocation $x $y
      set node [list [$buffer findITerm A] $x $y]
    }
    lappend driven $node
  }
  place_buffer $strong $gated $driven ${prefix}_root ${prefix}_root_clk
  $gate setLocation $centre_x $centre_y
  return [llength $places]
}

# Give each place of a leaf net's registers a buffer of its own, where the
# registers of a leaf below net span more than limit um, and return how many
# buffers went in. The builder left a leaf of 30 top registers 65 um wide,
# with 75 ps of slew at TT at global route.
proc split_wide_leaves {net limit master} {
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
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match SDF* $cell] && ![string match DFF* $cell]} {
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
      place_buffer $lib_master $output $place clock_leaf_split_$added clock_leaf_split_${added}_net
      incr added
    }
  }
  return $added
}

# Read each partition's own latency from its views, in ps
proc partition_latencies {} {
  set latencies [dict create]
  foreach name {rsd_lookup rsd_bank} {
    set file $::env(TOP_VIEWS)/$name/${name}_slow_clock.txt
    if {![file exists $file]} {
      error "clock: no clock latency of $name ($file)"
    }
    set source [open $file]
    regexp {register_mean_ps ([0-9.]+)} [read $source] -> latency
    close $source
    # Views of a placed partition have ideal clocks: take the planned 300 ps
    if {$latency < 1.0} {
      puts "clock: $name views have ideal clocks, taking the planned 300 ps"
      set latency 300.0
    }
    dict set latencies $name $latency
    puts [format "clock: %s registers %.1f ps after its clock pin" $name $latency]
  }
  return $latencies
}

