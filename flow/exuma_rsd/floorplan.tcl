# Top floorplan: partitions and pins
#
# The die is built from the partitions' abstracts and the channels between them. From west to
# east: a strip of rows for the hit port's buffers, u_lookup (LK) over the whole height, channel X,
# banks 0 and 1, channel V, banks 2 and 3, and the LAUNCH channel on the east edge. From south to
# north beside LK: the south channel, banks 0 and 2, channel Hm, banks 1 and 3. Under LK, four rows
# hold the fill port's buffers. Vertical channels are whole sites and horizontal ones whole rows.
# place_macro then moves each partition by up to one track (0.048 um) to put its pins on the
# tracks, which must keep every channel within 12 um:
#
#   channel (X, V, LAUNCH)  = 221 sites of 0.054 um                           = 11.934 um
#   channel (south, Hm)     = 44 rows of 0.27 um                              = 11.880 um
#   bank column             = south + 2 * bank height + Hm + margin
#   LK column               = margin + 4 rows + row halo + LK height + margin
#   die height              = the taller column, in whole rows
#   die width               = 1.25 * die height, or the width that LK, two banks, three
#                             channels and the hit strip need, in whole sites
#   hit strip, at least     = margin + 2.16 um of rows + row halo         = 3.780 um
#   hit strip               = die width - LK width - 2 * bank width - 3 * 11.934
#
# The core keeps a margin of two rows (0.54 um) inside the die, so that no rail or strap ends on
# the die's edge beside a pin, and rows keep MACRO_ROWS_HALO_X and _Y from the partitions.
# die.awk computes DIE_AREA and CORE_AREA from the views in the same way, and this script checks
# the die against the abstracts. With the bank at 158.544 x 155.52 um and LK at 73.44 x 332.64 um:
#
#   bank column = 11.88 + 2 * 155.52 + 11.88 + 0.54                    = 335.340 um
#   LK column   = 0.54 + 1.08 + 0.54 + 332.64 + 0.54                   = 335.340 um
#   die width   = 73.44 + 2 * 158.544 + 3 * 11.934 + 3.78, over 1.25 * 335.34 = 419.175
#                                                                       = 430.110 um
#   hit strip   = 430.110 - 73.44 - 2 * 158.544 - 3 * 11.934           = 3.780 um

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set vertical_channel 11.934
set horizontal_channel 11.88
set hit_strip_min 3.78
set margin 0.54
set fill_rows 1.08
set row_halo $::env(MACRO_ROWS_HALO_Y)

# Read the partition sizes
proc master_size {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 901 "Partition instance $inst_name not found."
  }
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size u_lookup] lookup_width lookup_height
lassign [master_size u_bank0] bank_width bank_height

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Check the die against the partitions and channels
set bank_column [expr {$horizontal_channel + 2 * $bank_height + $horizontal_channel + $margin}]
set lookup_column [expr {$margin + $fill_rows + $row_halo + $lookup_height + $margin}]
if {$die_height < max($bank_column, $lookup_column) - 0.01} {
  utl::error FLW 902 "Die height $die_height um is under the partitions' [expr {max($bank_column, $lookup_column)}] um."
}
if {$die_height > max($bank_column, $lookup_column) + 0.28} {
  utl::error FLW 904 "Die height $die_height um leaves a channel over 12 um."
}
set hit_strip [expr {$die_width - $lookup_width - 2 * $bank_width - 3 * $vertical_channel}]
if {$hit_strip < $hit_strip_min - 0.001} {
  utl::error FLW 903 "Hit strip of $hit_strip um is under $hit_strip_min um."
}
set aspect [expr {$die_width / $die_height}]
utl::info FLW 905 [format "Die %.3f x %.3f um (%.3f:1), hit strip %.3f um, channels %.3f and %.3f um." \
  $die_width $die_height $aspect $hit_strip $vertical_channel $horizontal_channel]
# Allow the rounding to whole sites and rows, under 0.1%
if {abs($aspect - 1.25) > 0.001} {
  utl::warn FLW 914 [format "The die is %.4f:1, not 1.25:1, so the partitions do not fit a 1.25:1 die." $aspect]
}

# Place the partitions, banks along the outer edges with mirrored copies in the north row
set lookup_x $hit_strip
set west_bank_x [expr {$lookup_x + $lookup_width + $vertical_channel}]
set east_bank_x [expr {$west_bank_x + $bank_width + $vertical_channel}]
set south_y $horizontal_channel
set north_y [expr {$south_y + $bank_height + $horizontal_channel}]

# Place a partition. place_macro moves it by a fraction of a track to put its pins on the
# tracks, so step it back when that takes it over the core's edge.
proc place_partition {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    [$block findInst $name] setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [[$block findInst $name] getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.024}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.024}]
    } else {
      [$block findInst $name] setPlacementStatus FIRM
      utl::info FLW 906 [format "%s at (%.3f, %.3f) to (%.3f, %.3f), %s" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orient]
      return $box
    }
  }
  utl::error FLW 911 "$name does not fit inside the core."
}
set lookup_box [place_partition u_lookup $lookup_x [expr {$margin + $fill_rows + $row_halo}] R0]
set bank0_box [place_partition u_bank0 $west_bank_x $south_y R0]
set bank1_box [place_partition u_bank1 $west_bank_x $north_y MX]
set bank2_box [place_partition u_bank2 $east_bank_x $south_y R0]
set bank3_box [place_partition u_bank3 $east_bank_x $north_y MX]

# Check the channels that the placement left
set channels [list \
  X [expr {[$bank0_box xMin] - [$lookup_box xMax]}] \
  V [expr {[$bank2_box xMin] - [$bank0_box xMax]}] \
  LAUNCH [expr {[$die xMax] - [$bank2_box xMax]}] \
  south [expr {[$bank0_box yMin] - [$die yMin]}] \
  Hm [expr {[$bank1_box yMin] - [$bank0_box yMax]}]]
foreach {channel width} $channels {
  set width [expr {$width / double($dbu)}]
  if {$width > 12.0 || $width < 10.0} {
    utl::error FLW 912 [format "Channel %s is %.3f um wide." $channel $width]
  }
  utl::info FLW 913 [format "Channel %s is %.3f um wide." $channel $width]
}

# Track positions of the pin layers
set west_east_layer M4
set south_north_layer M5
set pin_depth 0.2
set m4_tracks [[$block findTrackGrid [$tech findLayer $west_east_layer]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer $south_north_layer]] getGridX]
set used [dict create]

# Return the free track nearest to a coordinate (dbu) on an edge, and mark it used
proc take_track {edge coordinate} {
  upvar 1 used used m4_tracks m4_tracks m5_tracks m5_tracks
  set tracks [expr {$edge in {west east} ? $m4_tracks : $m5_tracks}]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $coordinate} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$low - $step}] [expr {$low + $step}]] {
      if {$index < 2 || $index > [llength $tracks] - 3} continue
      if {![dict exists $used $edge,$index]} {
        dict set used $edge,$index 1
        return [lindex $tracks $index]
      }
    }
  }
  utl::error FLW 907 "No free track on the $edge edge."
}

# Place one top pin on an edge at a coordinate along it (um)
proc put_pin {name edge along} {
  upvar 1 used used m4_tracks m4_tracks m5_tracks m5_tracks dbu dbu die_width die_width \
    die_height die_height west_east_layer west_east_layer south_north_layer south_north_layer \
    pin_depth pin_depth
  set track [expr {[take_track $edge [expr {round($along * $dbu)}]] / double($dbu)}]
  switch $edge {
    west  { set layer $west_east_layer; set location [list [expr {$pin_depth / 2}] $track]; set size [list $pin_depth 0.024] }
    east  { set layer $west_east_layer; set location [list [expr {$die_width - $pin_depth / 2}] $track]; set size [list $pin_depth 0.024] }
    south { set layer $south_north_layer; set location [list $track [expr {$pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
    north { set layer $south_north_layer; set location [list $track [expr {$die_height - $pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Return the centre (um) of a partition pin that shares a net with a top port
proc partner_pin {port_name inst_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port_name] getNet]
  if {$net == "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] == $inst_name} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return {}
}

# Sort the ports by interface
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([a-z]+)_} $name -> prefix
  dict lappend groups $prefix $name
}

# Hit ports face the lookup partition's own hit pins across the hit strip
foreach name [dict get $groups hit] {
  set partner [partner_pin $name u_lookup]
  if {$partner == {}} {
    utl::error FLW 908 "$name reaches no pin of u_lookup."
  }
  put_pin $name west [lindex $partner 1]
}

# Fill ports sit under the lookup partition's fill pins
foreach name [dict get $groups fill] {
  set partner [partner_pin $name u_lookup]
  if {$partner == {}} {
    utl::error FLW 909 "$name reaches no pin of u_lookup."
  }
  put_pin $name south [lindex $partner 0]
}

# Launch ports line up with bank 2's chain outputs, launch_ready beside launch_valid
foreach name [lsort -dictionary [dict get $groups launch]] {
  if {$name == "launch_ready"} continue
  regsub {^launch_} $name {chain_out_} chain_pin
  set inst [$block findInst u_bank2]
  set box [[$inst findITerm $chain_pin] getBBox]
  put_pin $name east [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set box [[[$block findInst u_bank2] findITerm chain_out_valid] getBBox]
put_pin launch_ready east [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

# AHB-Lite ports spread under channel X, where the register block sits
set ahb_ports [lsort -dictionary [dict get $groups ahb]]
set x_low [expr {$lookup_x + $lookup_width + 0.5}]
set x_high [expr {$west_bank_x - 1.5}]
set pitch [expr {($x_high - $x_low) / [llength $ahb_ports]}]
set index 0
foreach name $ahb_ports {
  put_pin $name south [expr {$x_low + ($index + 0.5) * $pitch}]
  incr index
}

# Core clock at the foot of channel X, below the lookup's clock pin. The
# lookup's tree is the slowest (about 450 ps). Under channel V the trunk reached
# the lookup 374 ps after the pin, and the top repaired hold with 12,724
# buffers; here the top's own gates in LAUNCH are the farthest sinks instead.
put_pin core_clk south [expr {$west_bank_x - 0.8}]

# Resets, the fabric clock and the test controls beside the register block
set along [expr {$west_bank_x + 1.0}]
foreach name {fabric_clk fabric_rst_n core_rst_n test_mode scan_en} {
  put_pin $name south $along
  set along [expr {$along + 1.0}]
}

# Scan ports of a partition go to the nearer of the south and north edges, above or below the
# partition's own scan pin. The top's own chains sit beside the register block.
set partitions {u_lookup u_bank0 u_bank1 u_bank2 u_bank3}
foreach name [lsort -dictionary [dict get $groups scan]] {
  if {$name == "scan_en"} continue
  set partner {}
  foreach inst_name $partitions {
    set partner [partner_pin $name $inst_name]
    if {$partner != {}} break
  }
  if {$partner == {}} {
    put_pin $name south $along
    set along [expr {$along + 0.5}]
  } elseif {[lindex $partner 1] > $die_height / 2} {
    put_pin $name north [lindex $partner 0]
  } else {
    put_pin $name south [lindex $partner 0]
  }
}

# Every port must have been placed here
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 910 "Port [$bterm getName] was not placed."
  }
}
