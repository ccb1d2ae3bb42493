# Sort bank pin placement

source $::env(COMMON_DIR)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Input buffer port at the north end of the west edge, every other track. For
# banks 0 and 1 it faces the lookup's feed across channel X, for banks 2 and 3
# the end of Hm, along which their feeds come.
set buffer_port [lmap port [matching bank_in_*] {list $port}]
set buffer_bottom [expr {$height - 1.0 - 2 * 0.048 * [llength $buffer_port]}]
place_groups west $buffer_port $buffer_bottom 2

# Reset, configuration, events and test at the south end of the west edge
set control [matching core_rst bank_id* cfg_* evt_* scan_* test_mode]
set control_top [spread west $control 2.0 16.0]

# Chain in on the west edge and out on the east edge at the same heights, so
# that bank 0 meets bank 2 and bank 1 meets bank 3 across V in straight lines.
# The chain takes the rest of both edges, so that the launch FIFO at the top
# can lie along the whole east edge beside banks 2 and 3, and the tied inputs
# of banks 0 and 1 stand far apart along channel X.
set chain_in [concat [ports chain_w_valid] [bits chain_w_header 0 63] [bits chain_w_data 0 511]]
set chain_out [concat [ports chain_out_valid] [bits chain_out_header 0 63] [bits chain_out_data 0 511]]
set chain_bottom [expr {$control_top + 2.0}]
set chain_top [expr {$buffer_bottom - 2.0}]
spread west $chain_in $chain_bottom $chain_top
spread east $chain_out $chain_bottom $chain_top

# Wave request and take at the north end of the east edge, towards the launch
# arbiter
set wave [matching wave_* take]
spread east $wave [expr {$chain_top + 0.5}] [expr {$height - 1.0}]

# Clock pin in the middle of the north edge
place_groups north [list [ports core_clk]] [expr {$width / 2}] 1

# Every port must have its place
require_all_placed
