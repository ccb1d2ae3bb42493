# Lookup clock tree, after the builder

# Balance and hang the SRAMs on the lookup's clock wire estimate, then repair
# on the common M5 estimate
source $::env(COMMON_DIR)/cts_post.tcl

# Repair again on the lookup's clock wire estimate, which global routing follows
set_wire_rc -clock -layers {M3 M4}
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
