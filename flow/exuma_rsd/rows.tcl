# Rows in the channels only, with taps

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
