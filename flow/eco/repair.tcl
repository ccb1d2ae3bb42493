# Routing repair of the functional ECO

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] routing.tcl]
set start [clock seconds]
set step $::env(ECO_REPAIR_STEP)

# Print progress with the elapsed time
proc progress {message} {
  puts [format "eco repair: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

read_db $::env(ECO_REPAIR_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
progress "$step: read $::env(ECO_REPAIR_ODB)"

# Check the tiles of the rerouted nets with the detailed router's own rules.
# Held wires are fixed shapes to the router, and it checks no end-of-line or
# corner spacing rule against a fixed shape's own edges, so a new wire can end
# too close to a held one. Here every net is an ordinary routed net. The
# frozen layout's report grows by the tiles that it lacks, which its own
# tile list records.
set tiles [eco::read_tiles $::env(ECO_REPAIR_TILES)]
if {$step eq "check"} {
  set report $::env(ECO_REPAIR_REPORT)
  set done [eco::read_tiles $report.tiles]
  if {![info exists ::env(ECO_REPAIR_APPEND)]} {
    set done [dict create]
    file delete $report
  }
  set size [ord::microns_to_dbu 20.0]
  set checked 0
  foreach tile [dict keys $tiles] {
    if {[dict exists $done $tile]} {
      continue
    }
    lassign $tile column row
    set tile_report $::env(OBJECTS_DIR)/eco_check_tile.rpt
    file delete $tile_report
    drt::check_drc -output_file $tile_report \
      -box [list [expr {$column * $size}] [expr {$row * $size}] [expr {($column + 1) * $size}] [expr {($row + 1) * $size}]]
    set output [open $report a]
    if {[file exists $tile_report]} {
      set input [open $tile_report]
      puts -nonewline $output [read $input]
      close $input
    }
    close $output
    dict set done $tile 1
    incr checked
  }
  eco::write_tiles $report.tiles $done
  if {![file exists $report]} {
    close [open $report w]
  }
  progress "checked $checked tiles of 20 um, [llength [eco::read_violations $report]] violations in $report"
  exit
}

# Take the violations that the frozen layout lacks. Those of the frozen layout
# stay, since its nets and cells are the same.
set frozen [dict create]
foreach violation [eco::read_violations $::env(ECO_REPAIR_FROZEN)] {
  dict set frozen $violation 1
}
set nets [dict create]
set seen [dict create]
set count 0
foreach violation [eco::read_violations $::env(ECO_REPAIR_REPORT)] {
  if {[dict exists $frozen $violation] || [dict exists $seen $violation]} {
    continue
  }
  dict set seen $violation 1
  incr count
  foreach name [lindex $violation 1] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets $net 1
    }
  }
}
progress "$count violations that the frozen layout lacks, on [dict size $nets] nets"
if {!$count || $step eq "count"} {
  exit
}

# Route both nets of each violation again, with every other net held, so that
# the router sees each pair as ordinary nets
remove_fillers
foreach net [dict keys $nets] {
  puts "eco repair: routing [$net getName] again"
  odb::dbWire_destroy [$net getWire]
}
set held [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set held $net [eco::hold $net]
  }
}
progress "held [dict size $held] routed nets, routing [dict size $nets] again"
set drc_report $::env(REPORTS_DIR)/5_eco_repair_drc.rpt
eco::route_free_nets $block $drc_report $::env(ECO_ROUTE_ITERATIONS)
eco::release $held
progress "[llength [eco::read_violations $drc_report]] routing violations left by the router"

# Check the tiles of the rerouted nets as well in the next round
foreach net [dict keys $nets] {
  eco::add_tiles tiles [$net getWire]
}
eco::write_tiles $::env(ECO_REPAIR_TILES) $tiles

# Check antennas and the route, fill the rows again and tie the supplies
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log]
if {$antenna_violations} {
  error "eco repair: $antenna_violations antenna violations, see $::env(REPORTS_DIR)/eco_repair_antennas.log"
}
if {![design_is_routed -verbose]} {
  error "eco repair: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(ECO_REPAIR_ODB)
progress "wrote $::env(ECO_REPAIR_ODB)"
