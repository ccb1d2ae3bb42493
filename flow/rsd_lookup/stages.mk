# Lookup settings of the clock tree and route stages, given on make's command
# line for this partition alone, so that the bank's stages keep their hashes

# Eight threads, since the lookup's detailed route is the longest of the flow
rsd_lookup_stage_vars = NUM_CORES=8

# Leaf clusters of at most 8 registers: at 16 the tree stopped its H-tree at
# one level and drove 13 leaf buffers from one branch net of 62 fF, which read
# 222 ps at global route (runs/rsd_lookup_route_3.rst). The tree is built of
# SLVT buffers, which took 55 ps off the registers' mean arrival at SS for
# about 1,200 SLVT cells.
rsd_lookup_stage_vars += PRE_CTS_TCL=$(CURDIR)/flow/rsd_lookup/cts_pre.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/rsd_lookup/cts_post.tcl \
  'CTS_ARGS=-sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -sink_clustering_size 8 -sink_clustering_max_diameter 25'
