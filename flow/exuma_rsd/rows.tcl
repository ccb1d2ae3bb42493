# Rows in the channels only, with taps

# Cut the part of the rows that lie between two heights out of them, from
# x_low to x_high
proc cut_rows {block x_low y_low x_high y_high} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x_low - $origin_x) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $pitch
    }
    set right_x [expr {$origin_x + (($x_high - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($end - $right_x) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $pitch
    }
  }
}

# Cut the rows under the lookup, where only the unbuffered fill feed runs.
# Open rows there took the register block's counters, whose wires crossed the
# feed (2,004 gcells over, runs/exuma_rsd_route_2.rst).
set block [ord::get_db_block]
set lookup_box [[$block findInst u_lookup] getBBox]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
cut_rows $block [expr {[$lookup_box xMin] - $halo}] 0 [expr {[$lookup_box xMax] + $halo}] [$lookup_box yMin]

# Cut the rows of the west end of Hm, where the feeds of banks 2 and 3 enter
# the channel. The crossbar's scheduler, placed there beside its slot pins,
# took it 204 gcells over at global route (runs/exuma_rsd_route_9.rst), and
# without rows it stays in X.
set hm_south [[[$block findInst u_bank0] getBBox] yMax]
set hm_north [[[$block findInst u_bank1] getBBox] yMin]
set hm_west [[[$block findInst u_bank0] getBBox] xMin]
set hm_entry [ord::microns_to_dbu 30]
cut_rows $block $hm_west $hm_south [expr {$hm_west + $hm_entry}] $hm_north
utl::info FLW 953 "Hm entry: no rows for [ord::dbu_to_microns $hm_entry] um east of x = [ord::dbu_to_microns $hm_west] um."

# Cut the rows under the partitions, keeping a halo for their pins, drop slivers too narrow
# for a tap and a cell, and insert endcaps and taps at most 25 um apart
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2.0

# Report the rows left
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] / double($dbu) * [$box dy] / double($dbu)}]
}
utl::info FLW 920 [format "%d rows, %.0f um2 of row area." [llength [$block getRows]] $row_area]
