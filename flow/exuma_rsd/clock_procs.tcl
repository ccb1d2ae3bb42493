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
