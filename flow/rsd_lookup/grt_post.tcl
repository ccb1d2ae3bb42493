# Lookup global route, after the flow's own route

source $::env(COMMON_DIR)/grt_post.tcl
