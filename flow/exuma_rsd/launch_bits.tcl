# Launch FIFO bit places

# Return the height (um) of the middle of a partition pin
proc launch_pin_height {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 940 "$inst_name has no pin $pin_name."
  }
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return one entry a launch bit: its port, the heights of bank 2's and bank 3's chain
# outputs, the half of channel LAUNCH (south or north) that holds its OR gate and storage,
# and the height of its place there.
#
# The pins of a bit mirror each other about Hm, so one wire of every bit crosses Hm
# whichever half takes it. The bits are dealt to the two halves in turn, in order of their
# distance from Hm, so that each half holds every other bit at the height of that bit's own
# pin. Each half's places are then stretched from the span of its pins out to the far end of
# the channel, which leaves the rows near Hm to the wires that cross it.
proc launch_bits {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_low [expr {[ord::dbu_to_microns [$core yMin]] + 0.5}]
  set core_high [expr {[ord::dbu_to_microns [$core yMax]] - 0.5}]

  # Read both pins of every header and data bit
  set bits {}
  foreach mterm [[[$block findInst u_bank2] getMaster] getMTerms] {
    if {![regexp {^chain_out_(header|data)\[([0-9]+)\]$} [$mterm getName] -> field index]} {
      continue
    }
    set pin [$mterm getName]
    lappend bits [list "launch_${field}\[$index\]" [launch_pin_height u_bank2 $pin] [launch_pin_height u_bank3 $pin]]
  }
  if {[llength $bits] != 576} {
    utl::error FLW 941 "Found [llength $bits] chain output bits of u_bank2, expected 576."
  }

  # Deal the bits to the halves, nearest to Hm first
  set south {}
  set north {}
  set turn 0
  foreach bit [lsort -real -decreasing -index 1 $bits] {
    if {$turn % 2 == 0} {
      lappend south $bit
    } else {
      lappend north $bit
    }
    incr turn
  }

  # Stretch the south half down to the core's foot and the north half up to its top
  set south_heights [lmap bit $south {lindex $bit 1}]
  set south_low [tcl::mathfunc::min {*}$south_heights]
  set south_high [tcl::mathfunc::max {*}$south_heights]
  set south_scale [expr {($south_high - $core_low) / ($south_high - $south_low)}]
  set north_heights [lmap bit $north {lindex $bit 2}]
  set north_low [tcl::mathfunc::min {*}$north_heights]
  set north_high [tcl::mathfunc::max {*}$north_heights]
  set north_scale [expr {($core_high - $north_low) / ($north_high - $north_low)}]

  set places {}
  foreach bit $south {
    lassign $bit port south_y north_y
    lappend places [list $port $south_y $north_y south [expr {$south_high - ($south_high - $south_y) * $south_scale}]]
  }
  foreach bit $north {
    lassign $bit port south_y north_y
    lappend places [list $port $south_y $north_y north [expr {$north_low + ($north_y - $north_low) * $north_scale}]]
  }
  return $places
}
