# Lookup partition macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the table macros; in name order copy A comes first, then copy B
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "expected eight fakeram_256x64, found [llength $macros]"
}

# Sizes in um
set macro_width 16.72
set macro_height 42.0
set halo $::env(MACRO_ROWS_HALO_X)
set site 0.054
set track 0.048
set side_band [expr {($core_right - $core_left - 2 * $macro_width - 4 * $halo) / 2}]

# Stand the copies in two columns back to back, pins outwards: copy A faces the
# lanes' front ends in the west band, copy B the lane buffers in the east band
set west_x [expr {round(($core_left + $side_band + $halo) / $site) * $site}]
set east_x [expr {round(($west_x + $macro_width + 2 * $halo) / $site) * $site}]

# Stack each column at mid-height, group 0 at the bottom, pins on M4 tracks.
# Abutted, each macro's lowest pin (read_data[0]) broke M4 spacing against the
# obstruction of the macro below, so the macros stand ten tracks apart.
set gap [expr {10 * $track}]
set pitch [expr {$macro_height + $gap}]
set column_bottom [expr {($core_bottom + $core_top - 4 * $macro_height - 3 * $gap) / 2}]
set column_bottom [expr {round($column_bottom / $track) * $track}]

foreach name $macros index {0 1 2 3 4 5 6 7} {
  set group [expr {$index % 4}]
  set y [expr {$column_bottom + $group * $pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation MY
  }
  puts "macros: $name at [expr {$index < 4 ? $west_x : $east_x}] $y"
}
