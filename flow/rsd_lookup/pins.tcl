# Lookup partition pin placement

source $::env(COMMON_DIR)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set band [expr {$height / 4}]

# Hit port of each lane on the west edge, in its own band, lane 0 at the bottom
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [expr {$lane * $band}]
  set hit [concat [bits hit_valid $lane $lane] [bits hit_data [expr {160 * $lane}] [expr {160 * $lane + 159}]] \
    [bits hit_ready $lane $lane]]
  spread west $hit [expr {$bottom + 1.5}] [expr {$bottom + $band - 1.5}]
}

# Crossbar ports of every lane at mid-height on the east edge, every other
# track, where channel X meets Hm and the scheduler sits. Spread along the
# whole edge, the lane buses overflowed channel X at the top.
proc crossbar_ports {lane} {
  concat [bits slot_valid [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bits slot_bank [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [bits grant_valid $lane $lane] [bits grant_slot [expr {3 * $lane}] [expr {3 * $lane + 2}]] \
    [bits lane_valid $lane $lane] [bits lane_program [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [bits lane_entry [expr {128 * $lane}] [expr {128 * $lane + 127}]] \
    [bits evt_hit $lane $lane] [bits evt_range $lane $lane] [bits evt_conflict $lane $lane]
}
set lower [lmap port [concat [crossbar_ports 0] [crossbar_ports 1]] {list $port}]
set upper [lmap port [concat [crossbar_ports 2] [crossbar_ports 3]] {list $port}]
set lower_span [expr {2 * 0.048 * [llength $lower] * 1.15}]

# Reset, configuration and test between lanes 1 and 2
set shared [matching core_clk core_rst cfg_* evt_fill scan_* test_mode]
set shared_bottom [expr {$height / 2 - 6.5}]
set lower_end [place_groups east $lower [expr {$shared_bottom - 1.0 - $lower_span}] 2]
if {$lower_end > $shared_bottom} {
  error "pins: lanes 0 and 1 reach [format %.2f $lower_end] um, over the shared ports"
}
set shared_top [spread east $shared $shared_bottom [expr {$height / 2 + 6.5}]]
place_groups east $upper [expr {$shared_top + 1.0}] 2

# Fill port on the south edge
set fill [matching fill_*]
spread south $fill 2.0 [expr {$width - 2.0}]

# Every port must have its place
require_all_placed
