# Sort bank pin placement

source $::env(COMMON_DIR)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Chain in on the west edge and out on the east edge at the same heights, so
# that bank 0 meets bank 2 and bank 1 meets bank 3 across V in straight lines.
# They take every other track right below the north edge, because each bit
# also branches to the Hm copies there, and a feed-through has only 276 ps.
set chain_in [lmap port [concat [ports chain_w_valid] [bits chain_w_header 0 63] [bits chain_w_data 0 511]] {list $port}]
set chain_out [lmap port [concat [ports chain_out_valid] [bits chain_out_header 0 63] [bits chain_out_data 0 511]] {list $port}]
set chain_bottom [expr {$height - 1.0 - 2 * 0.048 * [llength $chain_in]}]
place_groups west $chain_in $chain_bottom 2
place_groups east $chain_out $chain_bottom 2

# Reset, configuration, events and test at the south end of the west edge
set control [matching core_rst bank_id* cfg_* evt_* scan_* test_mode]
spread west $control 2.0 16.0

# Wave request and take on the east edge below the chain, towards the launch arbiter
set wave [matching wave_* take]
spread east $wave [expr {$chain_bottom - 5.0}] [expr {$chain_bottom - 2.0}]

# Chain across Hm on the north edge, each input one track beside its output
# copy, so that a mirrored bank's output lands next to the input. The clock
# pin sits between the two halves of the pairs.
set pairs {}
foreach input [concat [ports chain_n_valid] [bits chain_n_header 0 63] [bits chain_n_data 0 511]] \
  output [concat [ports chain_out_n_valid] [bits chain_out_n_header 0 63] [bits chain_out_n_data 0 511]] {
  lappend pairs [list $input $output]
}
set half [expr {[llength $pairs] / 2}]

# Input buffer port at the west end of the north edge, every other track,
# nearest the crossbar where channel X meets Hm (for banks 2 and 3, where V
# meets Hm). Spread along the west edge, the feeds overflowed channel X.
set buffer_port [lmap port [matching bank_in_*] {list $port}]
set pairs_x [place_groups north $buffer_port 1.0 2]
set clock_x [place_groups north [lrange $pairs 0 [expr {$half - 1}]] [expr {$pairs_x + 1.0}] 4]
set clock_x [place_groups north [list [ports core_clk]] [expr {$clock_x + 1.0}] 1]
place_groups north [lrange $pairs $half end] [expr {$clock_x + 1.0}] 4

# Every port must have its place
require_all_placed
