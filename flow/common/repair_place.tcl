# Setup repair ahead of legalization

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Connect the supplies of the cells added since the power grid
global_connect
