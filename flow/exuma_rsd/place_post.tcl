# Top placement, after global placement

set block [ord::get_db_block]

# Free the launch FIFO's cells that launch_place.tcl fixed for global placement
set freed 0
foreach inst [$block getInsts] {
  set mark [odb::dbIntProperty_find $inst launch_place]
  if {$mark ne "NULL"} {
    $inst setPlacementStatus PLACED
    odb::dbProperty_destroy $mark
    incr freed
  }
}
utl::info FLW 944 "Launch FIFO: $freed cells freed after global placement."

source [file join [file dirname [info script]] scan_stitch.tcl]

# Remove the buffers that the stitch leaves without a load. The timing-driven placer buffers
# the chains joined in name order, and the stitch moves every scan input to the new order. Over
# the launch FIFO, whose bits lie 100 to 300 um apart in name order, 1,000 such buffer chains
# crossed Hm in channel LAUNCH and doubled the wires through it (runs/exuma_rsd_place_2.rst).
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
utl::info FLW 946 "Removed $removed buffers left without a load by the scan stitch."
