# Top power grid, after the generator

set block [ord::get_db_block]

# Find LAUNCH's west side, the east edges of banks 2 and 3, which may differ
# by a placement step
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsd_bank"} {
    lappend banks $inst
  }
}
if {![llength $banks]} {
  error "pdn_post: no rsd_bank instance"
}
set east_edge [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set east_banks {}
foreach inst $banks {
  if {[[$inst getBBox] xMax] > $east_edge - [ord::microns_to_dbu 1.0]} {
    lappend east_banks $inst
  }
}
set edge [tcl::mathfunc::min {*}[lmap inst $east_banks {[$inst getBBox] xMax}]]

# Take the straps and via stacks out of the first 4 um of LAUNCH. The chain
# outputs of banks 2 and 3 leave their east edges on M4 one track apart, and
# the M3 and M4 pads of the stacks from the rails to the M5 pair 3 um from
# that edge gave the chain wires 9 M3 spacings against the supplies
# (runs/exuma_rsd_route_8.rst). The channel's rails are fed from the next
# pair, 5.4 um further east.
set strip_end [expr {$edge + [ord::microns_to_dbu 4.0]}]
set stack_layers {M2 M3 M4 M5}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $edge || [$box xMax] > $strip_end} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2"} {
          continue
        }
      }
      if {[lsearch -exact $stack_layers $layer] >= 0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 951 [format "Power grid: %d strap and via shapes taken out of LAUNCH within 4 um of x = %.3f um." \
  $removed [ord::dbu_to_microns $edge]]
