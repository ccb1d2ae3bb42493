# Lookup clock tree, after the builder

# Bring the tree's buffers to their loads
set ::centre_clock_tree 1

source $::env(COMMON_DIR)/cts_post.tcl
