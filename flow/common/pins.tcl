# Pin placement helpers

# Return the bits first..last of a bus, failing on a name that the netlist lacks
proc bits {name first last} {
  set block [ord::get_db_block]
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    set port "$name\[$i\]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: no port $port"
    }
    lappend names $port
  }
  return $names
}

# Return single ports, failing on a name that the netlist lacks
proc ports {args} {
  set block [ord::get_db_block]
  foreach port $args {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: no port $port"
    }
  }
  return $args
}

# Return the ports that match any of the patterns, in name and bit order
proc matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Return the intervals across an edge that supply wires on a layer cover near it
proc supply_intervals {layer edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 2.0]
  set intervals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          north {set near [expr {[$box yMax] >= [$die yMax] - $reach}]}
          south {set near [expr {[$box yMin] <= [$die yMin] + $reach}]}
          west {set near [expr {[$box xMin] <= [$die xMin] + $reach}]}
          east {set near [expr {[$box xMax] >= [$die xMax] - $reach}]}
        }
        if {!$near} {
          continue
        }
        if {$edge in {north south}} {
          lappend intervals [list [$box xMin] [$box xMax]]
        } else {
          lappend intervals [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $intervals
}

# Place groups of ports along an edge from a start in um, the ports of a group
# on adjacent tracks and groups pitch tracks apart. Tracks beside supply straps
# are skipped. Returns the coordinate after the last group.
proc place_groups {edge groups start pitch} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set blocked [supply_intervals $layer $edge]
  set clearance [ord::microns_to_dbu 0.06]
  set width 0.024
  set length 0.3

  set index 0
  set start_dbu [ord::microns_to_dbu $start]
  while {$index < [llength $tracks] && [lindex $tracks $index] < $start_dbu} {
    incr index
  }

  foreach group $groups {
    # Move on until the whole group clears the straps
    while 1 {
      set last [expr {$index + [llength $group] - 1}]
      if {$last >= [llength $tracks]} {
        error "pins: the $edge edge is full at [lindex $group 0]"
      }
      set clear 1
      foreach track [lrange $tracks $index $last] {
        foreach interval $blocked {
          if {$track > [lindex $interval 0] - $clearance && $track < [lindex $interval 1] + $clearance} {
            set clear 0
          }
        }
      }
      if {$clear} {
        break
      }
      incr index
    }

    foreach port $group {
      set position [ord::dbu_to_microns [lindex $tracks $index]]
      switch $edge {
        west {set location [list [expr {$length / 2}] $position]}
        east {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $position]}
        north {set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]}
        south {set location [list $position [expr {$length / 2}]]}
      }
      set size [expr {$edge in {west east} ? [list $length $width] : [list $width $length]}]
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
      incr index
    }
    incr index [expr {$pitch - [llength $group]}]
  }
  return [ord::dbu_to_microns [lindex $tracks [expr {min($index, [llength $tracks] - 1)}]]]
}

# Place ports one a group, spread evenly over a span in um. A tenth of the span
# is kept for the tracks that the straps take.
proc spread {edge ports from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set pitch [[$tech findLayer $layer] getPitch]
  set span [ord::microns_to_dbu [expr {0.9 * ($to - $from)}]]
  set tracks [expr {max(1, int($span / ([llength $ports] * $pitch)))}]
  set groups [lmap port $ports {list $port}]
  return [place_groups $edge $groups $from $tracks]
}

# Fail on a signal port that no rule placed
proc require_all_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins: [llength $missing] ports have no place: [lrange $missing 0 9]"
  }
}
