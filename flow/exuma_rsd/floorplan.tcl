# Top floorplan: partitions and pins
#
# The die is built from the partitions' abstracts and the channels between them. From west to
# east: a strip of rows for the hit port's buffers, u_lookup (LK) over the whole height, channel X,
# banks 0 and 1, channel V, banks 2 and 3, and the LAUNCH channel on the east edge. From south to
# north beside LK: the south channel, banks 0 and 2, channel Hm, banks 1 and 3, and the north
# strip. Vertical channels are whole sites and horizontal ones whole rows. Each partition then
# moves by up to half a track (0.024 um) to put its pins on the tracks, which must keep every
# channel within 12 um:
#
#   channel (X, V, LAUNCH)  = 221 sites of 0.054 um                           = 11.934 um
#   channel (south, Hm)     = 44 rows of 0.27 um                              = 11.880 um
#   hit strip               = margin + 2.16 um of rows + row halo             = 3.780 um
#   die width               = hit strip + LK width + 2 * bank width + 3 * 11.934, in whole sites
#   die height              = die width / 1.25, in the nearest whole number of rows
#   north strip             = die height - (south + 2 * bank height + Hm), at most 12 um
#   LK column               = margin + 4 rows + row halo + LK height + margin, within the die
#
# The core keeps a margin of two rows (0.54 um) inside the die, so that no rail or strap ends on
# the die's edge beside a pin, and rows keep MACRO_ROWS_HALO_X and _Y from the partitions.
# die.awk computes DIE_AREA and CORE_AREA from the views in the same way, and this script checks
# the die against the abstracts. With the bank at 158.544 x 155.52 um and LK at 76.788 x 332.64 um:
#
#   die width   = 3.78 + 76.788 + 2 * 158.544 + 3 * 11.934                = 433.458 um
#   die height  = 433.458 / 1.25 = 346.766, nearest whole rows 1,284      = 346.680 um
#   north strip = 346.68 - (11.88 + 2 * 155.52 + 11.88)                   = 11.880 um
#   aspect      = 433.458 / 346.68                                        = 1.2503
#   die area    = 433.458 * 346.68                                        = 150,271 um2
#
# The north strip is the channel in which the configuration, reset, event and scan wires of
# banks 1 and 3 reach the pins that MX turns to their north ends. LK is placed so that the
# middle of its feed pins for banks 2 and 3 lies on Hm's centre line, as long as that keeps it
# inside the core and above its fill rows.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set vertical_channel 11.934
set horizontal_channel 11.88
set north_strip_max 12.0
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
set north_strip [expr {$die_height - 2 * $horizontal_channel - 2 * $bank_height}]
if {$north_strip > $north_strip_max + 0.001} {
  utl::error FLW 904 [format "Die height %.3f um leaves a north strip of %.3f um, over %.1f um." \
    $die_height $north_strip $north_strip_max]
}
set hit_strip [expr {$die_width - $lookup_width - 2 * $bank_width - 3 * $vertical_channel}]
if {$hit_strip < $hit_strip_min - 0.001} {
  utl::error FLW 903 "Hit strip of $hit_strip um is under $hit_strip_min um."
}
set aspect [expr {$die_width / $die_height}]
utl::info FLW 905 [format "Die %.3f x %.3f um (%.4f:1), hit strip %.3f um, channels %.3f and %.3f um, north strip %.3f um." \
  $die_width $die_height $aspect $hit_strip $vertical_channel $horizontal_channel $north_strip]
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

# Return how far (dbu) the middle of an instance's first pin on a layer lies from the nearest
# track of that layer across its edge, or 0 if it has no pin there
proc track_error {inst layer} {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set pin [$iterm getBBox]
        if {$horizontal} {
          set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set tracks [$grid getGridY]
        } else {
          set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        set nearest [expr {$first + round(double($middle - $first) / $pitch) * $pitch}]
        return [expr {$nearest - $middle}]
      }
    }
  }
  return 0
}

# Place a partition with its M4 pins on the M4 tracks and its M5 pins on the M5 tracks, one
# track further in when that takes it over the core's edge
proc place_partition {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inst [$block findInst $name]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set x [expr {$x + [track_error $inst M5] / double($dbu)}]
    set y [expr {$y + [track_error $inst M4] / double($dbu)}]
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[track_error $inst M4] != 0 || [track_error $inst M5] != 0} {
      utl::error FLW 917 "$name pins stay off the tracks."
    }
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.048}]
    } else {
      $inst setPlacementStatus FIRM
      utl::info FLW 906 [format "%s at (%.3f, %.3f) to (%.3f, %.3f), %s" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orient]
      return $box
    }
  }
  utl::error FLW 911 "$name does not fit inside the core."
}
set bank0_box [place_partition u_bank0 $west_bank_x $south_y R0]
set bank1_box [place_partition u_bank1 $west_bank_x $north_y MX]
set bank2_box [place_partition u_bank2 $east_bank_x $south_y R0]
set bank3_box [place_partition u_bank3 $east_bank_x $north_y MX]

# Find the middle of LK's feed pins for banks 2 and 3, in LK's own frame. A feed net joins
# LK to one of the two banks and to nothing else, unlike the shared reset and test nets.
set feed_heights {}
foreach iterm [[$block findInst u_lookup] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  foreach other [$net getITerms] {
    if {[[$other getInst] getName] in {u_bank2 u_bank3}} {
      set box [[$iterm getMTerm] getBBox]
      lappend feed_heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
if {![llength $feed_heights]} {
  utl::error FLW 915 "u_lookup has no pin that reaches u_bank2 or u_bank3."
}
set feed_middle [expr {([tcl::mathfunc::min {*}$feed_heights] + [tcl::mathfunc::max {*}$feed_heights]) / 2.0}]

# Put that middle on Hm's centre line, within the core and above the fill rows
set hm_centre [expr {$south_y + $bank_height + $horizontal_channel / 2.0}]
set lookup_low [expr {$margin + $fill_rows + $row_halo}]
set lookup_high [expr {$die_height - $margin - $lookup_height}]
set lookup_y [expr {min(max($hm_centre - $feed_middle, $lookup_low), $lookup_high)}]
utl::info FLW 916 [format "u_lookup feeds banks 2 and 3 around %.3f um of its height, Hm's centre is at %.3f um." \
  $feed_middle $hm_centre]
set lookup_box [place_partition u_lookup $lookup_x $lookup_y R0]

# Check the channels that the placement left
set channels [list \
  X [expr {[$bank0_box xMin] - [$lookup_box xMax]}] \
  V [expr {[$bank2_box xMin] - [$bank0_box xMax]}] \
  LAUNCH [expr {[$die xMax] - [$bank2_box xMax]}] \
  south [expr {[$bank0_box yMin] - [$die yMin]}] \
  Hm [expr {[$bank1_box yMin] - [$bank0_box yMax]}] \
  north [expr {[$die yMax] - [$bank1_box yMax]}]]
foreach {channel width} $channels {
  set width [expr {$width / double($dbu)}]
  if {$width > 12.0 || ($width < 10.0 && $channel ne "north")} {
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

# Launch data and header ports sit at the height of their bit's place in LAUNCH, so that each
# output stays beside its storage. The valid and ready ports go to Hm's centre line, beside the
# FIFO's control registers.
source [file join [file dirname [info script]] launch_bits.tcl]
foreach bit [launch_bits] {
  lassign $bit name south_y north_y half height
  put_pin $name east $height
}
put_pin launch_valid east [expr {$hm_centre - 0.5}]
put_pin launch_ready east [expr {$hm_centre + 0.5}]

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

# Core clock at the foot of channel V, the same distance from the clock pins of
# all four banks. From the foot of X the trunk reached banks 2 and 3 about 280
# ps after the pin, and with their own trees of about 400 ps their registers
# came 70 ps after the window.
put_pin core_clk south [expr {$east_bank_x - $vertical_channel / 2.0}]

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
