# Routed wires

# Destroy the kept wires that end on a gcell line across one of their pins.
# The detailed router cuts its tiles on gcell lines and takes a pin into a tile
# when a wire of the tile ends on it, even if every access point of the pin lies
# in the next tile, and then stops with DRT-1231. Such nets are routed again.
proc destroy_wires_cut_at_pins {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  foreach y [$grid getGridY] { dict set lines_y $y 1 }

  set cut_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }

    # Collect wire ends and vias on gcell lines
    set ends {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set layers [list [$decoder getLayer]]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        continue
      }
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        foreach layer $layers {
          lappend ends [list $x $y [$layer getName]]
        }
      }
    }
    $decoder -delete
    if {![llength $ends]} {
      continue
    }

    # Look for a line that crosses a pin shape at such an end
    set cut 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      set orient [$inst getOrient]
      lassign [$inst getLocation] origin_x origin_y
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }

          # Place the shape on the die
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          switch $orient {
            R0 { }
            MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            R180 {
              lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
              lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default { error "wires: [$inst getName] has orientation $orient" }
          }
          set x0 [expr {$origin_x + $x0}]
          set x1 [expr {$origin_x + $x1}]
          set y0 [expr {$origin_y + $y0}]
          set y1 [expr {$origin_y + $y1}]

          foreach end $ends {
            lassign $end x y layer_name
            if {$layer_name ne [$layer getName] || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
              continue
            }
            if {([dict exists $lines_x $x] && $x > $x0 && $x < $x1) ||
                ([dict exists $lines_y $y] && $y > $y0 && $y < $y1)} {
              set cut 1
            }
          }
        }
      }
    }
    if {$cut} {
      lappend cut_nets [$net getName]
      odb::dbWire_destroy $wire
    }
  }
  return $cut_nets
}
