# Lookup partition pin placement

source $::env(COMMON_DIR)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set band [expr {$height / 4}]

# Each lane in its own band, lane 0 at the bottom: hit port on the west edge,
# lane buffer, grant and lane output on the east edge facing the crossbar
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [expr {$lane * $band}]
  set hit [concat [bits hit_valid $lane $lane] [bits hit_data [expr {160 * $lane}] [expr {160 * $lane + 159}]] \
    [bits hit_ready $lane $lane]]
  spread west $hit [expr {$bottom + 1.5}] [expr {$bottom + $band - 1.5}]

  set crossbar [concat [bits slot_valid [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bits slot_bank [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [bits grant_valid $lane $lane] [bits grant_slot [expr {3 * $lane}] [expr {3 * $lane + 2}]] \
    [bits lane_valid $lane $lane] [bits lane_program [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [bits lane_entry [expr {128 * $lane}] [expr {128 * $lane + 127}]] \
    [bits evt_hit $lane $lane] [bits evt_range $lane $lane] [bits evt_conflict $lane $lane]]
  set center [expr {$bottom + $band / 2}]
  if {$lane == 1} {
    set center [expr {$center - 6.0}]
  } elseif {$lane == 2} {
    set center [expr {$center + 6.0}]
  }
  spread east $crossbar [expr {$center - $band / 2 + 8.0}] [expr {$center + $band / 2 - 8.0}]
}

# Reset, configuration and test at mid-height on the east edge, between lanes 1 and 2
set shared [matching core_clk core_rst cfg_* evt_fill scan_* test_mode]
spread east $shared [expr {$height / 2 - 6.5}] [expr {$height / 2 + 6.5}]

# Fill port on the south edge
set fill [matching fill_*]
spread south $fill 2.0 [expr {$width - 2.0}]

# Every port must have its place
require_all_placed
