# Lookup clock tree, before the builder

source $::env(COMMON_DIR)/cts_pre.tcl

# Estimate the clock wires on M3 and M4, where global routing puts the lookup's
# branch and leaf nets. On the common M5 estimate, a branch net of 14 loads over
# 66 x 88 um read 65 ps at the tree and 222 ps at global route, and the gated
# groups' mean arrivals spread from 421-461 ps to 427-570 ps
# (runs/rsd_lookup_route_3.rst).
set_wire_rc -clock -layers {M3 M4}

# Use SLVT clock gates
strengthen_clock_gates ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_SL

# Place each clock gate at the centre of its registers. Left beside its enable
# logic, a slot's gate fed a branch across the lane's band, and that group set
# the latest arrival that every other group was balanced to.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
detailed_placement
