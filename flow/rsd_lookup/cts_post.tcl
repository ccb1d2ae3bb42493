# Lookup clock tree, after the builder

source $::env(COMMON_DIR)/cts_post.tcl
