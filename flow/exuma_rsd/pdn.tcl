# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Channel rails and straps, with the pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7

# M8 over the whole die, VDD and VSS every 2.7 um, so that no partition pin is more than
# 1.9 um of M7 away from an M8 strap of its own net
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

# Sign-off draws a partition's power at the middle of each of its M6 supply pins. Each
# partition therefore gets its own spine: two M7 straps of each net on either side of its
# middle, and an M9 strap of each net beside them, so that the current reaches M9 through
# well under a micron of M6 and about a micron of M8.
# pdngen left out a spine strap that stood 0.096 um from the other net's strap on M7, or
# 1.6 um on M9, without a message, so the spine keeps gaps of 0.2 and 2.4 um.
set spine_m7 {VDD -0.372 VSS 0.372 VSS -1.116 VDD 1.116}
set spine_m9 {VDD -2.0 VSS 2.0}
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}

# Share one spine between the two banks of a column, whose middles differ by at most the
# track step of place_macro
set middles {}
foreach centre [lsort -real $centres] {
  if {[llength $middles] && $centre - [lindex $middles end] < 0.5} {
    continue
  }
  lappend middles $centre
}

# List the straps of a layer: the spines, and a regular mesh (VDD at the offset, VSS half a
# pitch later) without the straps that would come within the clearance of a spine strap
proc strap_list {spine pitch offset clearance} {
  upvar 1 middles middles core_x core_x core_width core_width
  set straps {}
  foreach middle $middles {
    foreach {net shift} $spine {
      lappend straps [list $net [expr {$middle + $shift}]]
    }
  }
  set spine_straps $straps
  for {set x [expr {$core_x + $offset}]} {$x < $core_x + $core_width} {set x [expr {$x + $pitch / 2.0}]} {
    set net [expr {round(($x - $core_x - $offset) / ($pitch / 2.0)) % 2 ? "VSS" : "VDD"}]
    set clear 1
    foreach strap $spine_straps {
      if {abs([lindex $strap 1] - $x) < $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend straps [list $net $x]
    }
  }
  return $straps
}

# Add one strap of a net at a centre line (um)
proc add_strap {layer width net x} {
  upvar 1 core_x core_x core_width core_width
  add_pdn_stripe -grid top -layer $layer -width $width -offset [format %.3f [expr {$x - $core_x}]] \
    -pitch $core_width -number_of_straps 1 -nets $net -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
}

# M7 every 10.8 um a net, and M9 every 21.6 um a net, besides the spines
set m7_straps [strap_list $spine_m7 10.8 1.0 1.5]
foreach strap $m7_straps {
  add_strap M7 0.544 {*}$strap
}
set m9_straps [strap_list $spine_m9 21.6 5.0 3.6]
foreach strap $m9_straps {
  add_strap M9 1.6 {*}$strap
}
utl::info FLW 950 [format "Power grid: %d partition spines at %s um, %d M7 straps, %d M9 straps (supply pins)." \
  [llength $middles] [join [lmap middle $middles {format %.3f $middle}] {, }] [llength $m7_straps] [llength $m9_straps]]

# Vias, spaced for the deck's V6 and V8 rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -macro -cells {rsd_lookup rsd_bank} -voltage_domains CORE \
  -orient {R0 MX}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
