# Box list of a placed database for the layout picture

# Read the database named by ODB, write the boxes to BOXES
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box_line {kind box} {
  return "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

# Read the cells to mark as new, one name a line, where HIGHLIGHT names a list
set highlighted [dict create]
if {[info exists ::env(HIGHLIGHT)]} {
  set list [open $::env(HIGHLIGHT)]
  foreach name [split [read $list] "\n"] {
    if {$name ne ""} {
      dict set highlighted $name 1
    }
  }
  close $list
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $highlighted [$inst getName]]} {
    set kind new
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    set kind register
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
puts "layout_boxes: wrote $::env(BOXES)"
