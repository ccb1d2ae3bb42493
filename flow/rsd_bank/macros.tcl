# Sort bank macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Find the entry macros, in name order from west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "expected four fakeram_256x128, found [llength $macros]"
}

# Sizes in um
set macro_width 16.72
set halo $::env(MACRO_ROWS_HALO_X)
set site 0.054
set track 0.048

# Pair the macros back to back, pins outwards: the outer pins face the west and
# east bands, the inner ones the middle band. The three bands are equal.
set side_band [expr {($core_right - $core_left - 4 * $macro_width - 8 * $halo) / 3}]
set x0 [expr {$core_left + $side_band + $halo}]
set x1 [expr {$x0 + $macro_width + 2 * $halo}]
set x3 [expr {$core_right - $side_band - $halo - $macro_width}]
set x2 [expr {$x3 - 2 * $halo - $macro_width}]

# Sit on the south edge, with the pins on M4 tracks
set y [expr {ceil($core_bottom / $track) * $track}]

foreach name $macros x [list $x0 $x1 $x2 $x3] orient {R0 MY R0 MY} {
  set x [expr {round($x / $site) * $site}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts "macros: $name at $x $y $orient"
}
