# Partition settings of the clock tree, routing and final stages

# These reach the flow from the environment rather than from config.mk, so
# that a change to them reruns only the stages that read them.
STAGES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Clock tree
export PRE_CTS_TCL = $(STAGES_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(STAGES_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters within 25 um: the builder's own choice left flops 39 ps of wire
# and 118 ps of slew from their leaf buffer at SS. The builder takes clock
# gates for macros and clustered the bank's within 168 um, so they are held
# within 30 um. Clustered one by one, the builder stopped with a segmentation
# fault.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30

# Global route: clock nets on the layers that the tree was estimated on. The
# flow's own repair is skipped, since the hook after global routing balances
# the gated groups on the global route's parasitics first and then repairs.
export PRE_GLOBAL_ROUTE_TCL = $(STAGES_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(STAGES_DIR)/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Final stage: the SRAMs have no layout of their own
export GDS_ALLOW_EMPTY = fakeram.*
