# Threshold voltage, utilization and channel check

# Limits of the specification. SLVT_LIMIT_PCT and CHANNEL_LIMIT_UM in the
# environment may tighten them, never loosen them.
set slvt_limit 28.0
set channel_limit 12.0
set utilization_start 45.0
set partitions {rsd_lookup rsd_bank}
set top exuma_rsd

set failures 0
proc result {name passed detail} {
  global failures
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "area_check: FAILED, $failures checks"
    exit 1
  }
  puts "area_check: passed"
  exit 0
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Take a tighter limit from the environment
proc limit_from_env {name default} {
  if {![info exists ::env($name)]} {
    return $default
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value > $default} {
    result $name 0 "$value is not a number at or under the specification's $default"
    finish
  }
  puts "area_check: $name $value, tightened from $default"
  return $value
}
set slvt_limit [limit_from_env SLVT_LIMIT_PCT $slvt_limit]
set channel_limit [limit_from_env CHANNEL_LIMIT_UM $channel_limit]

# Read the database
if {![info exists ::env(ODB)]} {
  result database 0 "ODB is not set"
  finish
}
if {![file isfile $::env(ODB)]} {
  result database 0 "$::env(ODB) not found"
  finish
}
puts "area_check: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni [concat $partitions $top]} {
  result database 0 "block $level is no level of this design"
  finish
}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne $level} {
  result database 0 "block $level, expected $::env(LEVEL)"
  finish
}
puts "area_check: level $level, [llength [$block getInsts]] instances"

# Sort instances into standard cells, taps, fill and blocks
set cells 0
set cell_area 0.0
set slvt_cells 0
set slvt_area 0.0
set tap_area 0.0
set block_area 0.0
set fill_count 0
set unsorted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    incr fill_count
  } elseif {[string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  } else {
    lappend unsorted "[$inst getName] ($name, $type)"
  }
}
if {[llength $unsorted]} {
  result masters 0 "[llength $unsorted] instances of a class that the check does not sort: [lrange $unsorted 0 2]"
}

# SLVT share of the standard cells
if {$cells == 0} {
  result slvt_share 0 "no standard cells found"
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  set area_share [expr {100.0 * $slvt_area / $cell_area}]
  result slvt_share [expr {$share <= $slvt_limit}] \
    [format "%d of %d cells (%.1f%%), %.0f of %.0f um2 (%.1f%%), limit %.1f%% of cells" \
      $slvt_cells $cells $share $slvt_area $cell_area $area_share $slvt_limit]
}

# Utilization of a partition, without filler and decap cells
if {$level in $partitions} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    result utilization 0 "the core has no area"
  } else {
    set used [expr {$cell_area + $tap_area + $block_area}]
    puts [format "INFO utilization %.1f%% (%.0f um2 of cells, taps and macros over %.0f um2 of core), planned start %.0f%%, %d filler and decap cells left out" \
      [expr {100.0 * $used / $core_area}] $used $core_area $utilization_start $fill_count]
  }
}

# Channels of the top, from the placed partitions
if {$level eq $top} {
  set die [$block getDieArea]
  set lookup {}
  set banks {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || $master_name ni $partitions} {
      continue
    }
    if {![$inst isPlaced]} {
      result partitions 0 "[$inst getName] is not placed"
      finish
    }
    if {$master_name eq "rsd_lookup"} {
      lappend lookup $inst
    } else {
      lappend banks $inst
    }
  }
  if {[llength $lookup] != 1 || [llength $banks] != 4} {
    result partitions 0 "[llength $lookup] rsd_lookup and [llength $banks] rsd_bank instances, expected 1 and 4"
    finish
  }
  set lookup [lindex $lookup 0]

  # Order the banks into west and east columns, each south then north
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set by_y {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
  lassign [lsort -command $by_y [lrange $by_x 0 1]] west_south west_north
  lassign [lsort -command $by_y [lrange $by_x 2 3]] east_south east_north

  # Measure the gap between two facing edges, which must overlap along the channel
  proc gap {low high axis} {
    global die
    set a [expr {$low eq "die" ? $die : [$low getBBox]}]
    set b [expr {$high eq "die" ? $die : [$high getBBox]}]
    if {$axis eq "x"} {
      set start [expr {$low eq "die" ? [$a xMin] : [$a xMax]}]
      set end [expr {$high eq "die" ? [$b xMax] : [$b xMin]}]
      set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    } else {
      set start [expr {$low eq "die" ? [$a yMin] : [$a yMax]}]
      set end [expr {$high eq "die" ? [$b yMax] : [$b yMin]}]
      set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    }
    if {$overlap <= 0 || $end <= $start} {
      return {}
    }
    return [um [expr {$end - $start}]]
  }

  proc label {object} {
    return [expr {$object eq "die" ? "die" : [$object getName]}]
  }

  # List each channel with the edges that face across it: low side, high side, axis
  set channels [list \
    X      [list [list $lookup $west_south x] [list $lookup $west_north x]] \
    V      [list [list $west_south $east_south x] [list $west_north $east_north x]] \
    LAUNCH [list [list $east_south die x] [list $east_north die x]] \
    Hm     [list [list $west_south $west_north y] [list $east_south $east_north y]] \
    south  [list [list die $west_south y] [list die $east_south y]]]
  foreach {channel sides} $channels {
    set widths {}
    set found 1
    set widest 0.0
    foreach side $sides {
      lassign $side low high axis
      set width [gap $low $high $axis]
      if {$width eq ""} {
        set found 0
        lappend widths "[label $low] to [label $high] not found"
      } else {
        lappend widths [format "%s to %s %.3f um" [label $low] [label $high] $width]
        set widest [expr {max($widest, $width)}]
      }
    }
    if {!$found} {
      result channel_$channel 0 [join $widths {, }]
    } else {
      result channel_$channel [expr {$widest <= $channel_limit}] \
        [format "widest %.3f um, limit %.1f um (%s)" $widest $channel_limit [join $widths {, }]]
    }
  }
}

finish
