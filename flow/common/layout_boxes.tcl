# Box list of a placed database for the layout picture

# Read the database named by ODB, write the boxes to BOXES
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box_line {kind box {margin 0}} {
  return "$kind [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]"
}

# Read the cells to mark as new, one name a line, where HIGHLIGHT names a list.
# HIGHLIGHT_MARGIN widens their boxes, in um, so that single cells show.
set highlighted [dict create]
set margin [expr {[info exists ::env(HIGHLIGHT_MARGIN)] ? $::env(HIGHLIGHT_MARGIN) : 0}]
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
  puts $out [box_line $kind [$inst getBBox] [expr {$kind eq "new" ? $margin : 0}]]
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
