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

# Feed of one bank, entry bits first, one port a group
proc bank_feed {bank} {
  lmap port [concat [bits bank${bank}_entry 0 127] [bits bank${bank}_program 0 15] \
    [ports bank${bank}_valid]] {list $port}
}

# Slot and grant ports of a lane, to the crossbar scheduler in channel X
proc scheduler_ports {lane} {
  lmap port [concat [bits slot_valid [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bits slot_bank [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [bits grant_valid $lane $lane] [bits grant_slot [expr {3 * $lane}] [expr {3 * $lane + 2}]]] {list $port}
}

# Reset, configuration, events and test at the south end of the east edge,
# towards the register block in the south channel
set shared [matching core_rst cfg_* evt_* scan_* test_mode]
set shared_top [spread east $shared 1.5 13.5]

# Channel Hm's centre line in this edge's coordinates. In the top's floorplan
# the lookup's foot lies 2.70 um above the die's (margin, fill rows and row
# halo), and Hm lies over the south channel (11.88 um) and bank 0 (155.52 um):
# 11.88 + 155.52 + 11.88 / 2 - 2.70 = 170.64 um.
set hm_centre 170.64
set feed_span [expr {3 * 0.048 * 145}]

# Feeds of banks 2 and 3 straight at Hm's height, so that they run along Hm to
# channel V. Bank 0's feed lies right below them and bank 1's right above, each
# facing its bank's input port across channel X. Every third track: at every
# other one the bank multiplexer behind the four feeds overflowed the vertical
# tracks beside the pins at global route (runs/rsd_lookup_route_5.rst).
set middle_bottom [expr {$hm_centre - $feed_span}]
set middle_top [place_groups east [concat [bank_feed 2] [bank_feed 3]] $middle_bottom 3]
set bank0_bottom [expr {$middle_bottom - 0.5 - $feed_span}]
place_groups east [bank_feed 0] $bank0_bottom 3
set bank1_top [place_groups east [bank_feed 1] [expr {$middle_top + 0.5}] 3]

# Clock and the scheduler ports of lanes 0 and 1 below, of lanes 2 and 3 above
set clock_y [expr {$bank0_bottom - 1.0}]
place_groups east [list [ports core_clk]] $clock_y 1
set lower [concat [scheduler_ports 0] [scheduler_ports 1]]
set lower_span [expr {2 * 0.048 * [llength $lower] * 1.15}]
set lower_start [expr {$clock_y - 1.0 - $lower_span}]
set lower_end [place_groups east $lower $lower_start 2]
if {$lower_end > $clock_y} {
  error "pins: lanes 0 and 1 reach [format %.2f $lower_end] um, over the clock pin"
}
place_groups east [concat [scheduler_ports 2] [scheduler_ports 3]] [expr {$bank1_top + 1.0}] 2
if {$shared_top > $lower_start} {
  error "pins: the shared ports reach [format %.2f $shared_top] um"
}

# Fill port on the south edge
set fill [matching fill_*]
spread south $fill 2.0 [expr {$width - 2.0}]

# Every port must have its place
require_all_placed
