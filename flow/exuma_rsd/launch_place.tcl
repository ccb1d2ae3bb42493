# Launch FIFO placement guidance

source [file join [file dirname [info script]] launch_bits.tcl]

set block [ord::get_db_block]

# Return the cells that a bit's two chain outputs reach: the OR gate and the load select, the
# store and beat registers, and the port's output select. The walk goes forward through data
# pins only and crosses one register. It stops at the next one, which belongs to the counters
# of launched beats and stays with them, at a port and at a partition.
proc launch_cone {pin_name} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst_name {u_bank2 u_bank3} {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      lappend nets [list $net 0]
    }
  }
  set cone [dict create]
  while {[llength $nets] && [dict size $cone] < 40} {
    set nets [lassign $nets entry]
    lassign $entry net crossed
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]] || [dict exists $cone $inst]} {
        continue
      }
      set level $crossed
      if {[$master isSequential]} {
        incr level
        if {$level > 1} {
          continue
        }
      }
      dict set cone $inst $level
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $level]
        }
      }
    }
  }
  return $cone
}

# Walk every bit, and leave to the placer any cell that two bits reach
set owners [dict create]
set cones [dict create]
set places [launch_bits]
foreach bit $places {
  set port [lindex $bit 0]
  regsub {^launch_} $port {chain_out_} pin_name
  set cone [launch_cone $pin_name]
  dict set cones $port $cone
  dict for {inst level} $cone {
    dict lappend owners $inst $port
  }
}
set shared 0
dict for {inst ports} $owners {
  if {[llength $ports] > 1} {
    incr shared
  }
}

# Find the rows of LAUNCH, the part east of banks 2 and 3 of every row that reaches there, with
# the taps and endcaps in them. The rows of the south channel and the north strip run on under
# LAUNCH's ends.
set launch_west [expr {max([[[$block findInst u_bank2] getBBox] xMax], [[[$block findInst u_bank3] getBBox] xMax])}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $launch_west} {
    continue
  }
  set site [$row getSpacing]
  set west [$box xMin]
  if {$west < $launch_west} {
    set west [expr {$west + (($launch_west - $west + $site - 1) / $site) * $site}]
  }
  dict set rows [$box yMin] [dict create west $west east [$box xMax] orient [$row getOrient] site $site taken {}]
}
if {![dict size $rows]} {
  utl::error FLW 942 "No rows in channel LAUNCH."
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $launch_west && [dict exists $rows [$box yMin]]} {
    dict with rows [$box yMin] {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}
set row_heights [lsort -integer [dict keys $rows]]

# Return the first free place of a width in a row, or "" if the row is full
proc free_place {row width} {
  set x [dict get $row west]
  foreach span [lsort -integer -index 0 [dict get $row taken]] {
    lassign $span low high
    if {$x + $width <= $low} {
      return $x
    }
    if {$high > $x} {
      set site [dict get $row site]
      set x [expr {(($high - [dict get $row west] + $site - 1) / $site) * $site + [dict get $row west]}]
    }
  }
  return [expr {$x + $width <= [dict get $row east] ? $x : ""}]
}

# Put a cell into the free place nearest to a height (dbu), row by row outwards
proc place_near {inst height} {
  upvar 1 rows rows row_heights row_heights
  set width [[$inst getMaster] getWidth]
  set nearest 0
  foreach y $row_heights {
    if {$y > $height} break
    incr nearest
  }
  set order {}
  for {set step 0} {$step <= [llength $row_heights]} {incr step} {
    foreach index [list [expr {$nearest - 1 - $step}] [expr {$nearest + $step}]] {
      if {$index >= 0 && $index < [llength $row_heights]} {
        lappend order [lindex $row_heights $index]
      }
    }
  }
  foreach y $order {
    set x [free_place [dict get $rows $y] $width]
    if {$x ne ""} {
      $inst setOrient [dict get $rows $y orient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict with rows $y {
        lappend taken [list $x [expr {$x + $width}]]
      }
      return $y
    }
  }
  utl::error FLW 945 "No room in LAUNCH for [$inst getName]."
}

# Lay each bit's cells out from west to east in the rows nearest its place, the logic ahead
# of the first register beside the bank pins, then the registers, then the output logic
# beside the port. The cells stay fixed through global placement, so that the placer builds
# the rest around them, and place_post.tcl frees them for the resizer and the legalizer.
set placed 0
foreach bit $places {
  lassign $bit port south_y north_y half height
  set members {}
  dict for {inst level} [dict get $cones $port] {
    if {[llength [dict get $owners $inst]] == 1} {
      set order [expr {[[$inst getMaster] isSequential] ? 2 * $level - 1 : 2 * $level}]
      lappend members [list $inst $order]
    }
  }
  set target [ord::microns_to_dbu $height]
  foreach member [lsort -integer -index 1 $members] {
    set inst [lindex $member 0]
    place_near $inst $target
    odb::dbIntProperty_create $inst launch_place 1
    incr placed
  }
}
utl::info FLW 943 "Launch FIFO: [llength $places] bits, $placed cells placed by bit, $shared shared cells left to the placer."
