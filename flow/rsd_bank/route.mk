# Bank settings of the route stage, apart from the clock tree's so that a
# change here keeps the tree
rsd_bank_stage_vars += POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rsd_bank/grt_post.tcl
