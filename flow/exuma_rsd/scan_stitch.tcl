# Top scan chains by location

source [file join [file dirname [info script]] scan.tcl]

# Order each domain's flops along 10 um stripes, alternating direction
set stripe [ord::microns_to_dbu 10.0]
set flops_by_port [scan_flops_by_port]
dict for {clock flops} $flops_by_port {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  dict set flops_by_port $clock [lmap entry $keyed {lindex $entry 0}]
}
scan_join $flops_by_port
