# Exuma-RSD top level

export EXUMA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW = $(EXUMA_ROOT)/flow/exuma_rsd

export DESIGN_NAME = exuma_rsd
export DESIGN_NICKNAME = exuma_rsd
export PLATFORM = asap7

# Partition views (LEF and Liberty), written by make abstract-NAME
export TOP_VIEWS ?= $(EXUMA_ROOT)/build/abstract
export TOP_PARTITIONS = rsd_lookup rsd_bank
TOP_PARTITION_LEFS = $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(p)/$(p).lef)
TOP_FAKERAMS = fakeram_256x64 fakeram_256x128

# Synthesis, the partitions as black boxes (TOP_RTL_FILES comes from flow/top.mk)
export VERILOG_FILES = $(TOP_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = $(TOP_PARTITIONS)
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/blackboxes.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SDC_FILE = $(EXUMA_ROOT)/flow/constraints/exuma_rsd_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS = $(TOP_PARTITION_LEFS)
# Synthesis takes the partitions' ports from their RTL, since the parser gives the black
# boxes parameters that a Liberty cell lacks. The SRAM views let it resolve the partitions' wrappers.
export ADDITIONAL_LIBS = $(foreach m,$(TOP_FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners for repair, partitions and SRAMs in both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(p)/$(p)_slow.lib) \
  $(foreach m,$(TOP_FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(p)/$(p)_fast.lib) \
  $(foreach m,$(TOP_FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Floorplan: die from the partitions' views and the channels (derivation in floorplan.tcl)
TOP_DIE := $(shell awk -f $(TOP_FLOW)/die.awk $(TOP_VIEWS)/rsd_bank/rsd_bank.lef $(TOP_VIEWS)/rsd_lookup/rsd_lookup.lef 2>/dev/null)
export DIE_AREA ?= 0 0 $(word 1,$(TOP_DIE)) $(word 2,$(TOP_DIE))
export CORE_AREA ?= 0.54 0.54 $(word 3,$(TOP_DIE)) $(word 4,$(TOP_DIE))
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
# The partitions are placed by script, so the macro placer only checks them
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M7

# Wire parasitics and the derates, which the SDC written by each step leaves out
export LAYER_PARASITICS_FILE = $(EXUMA_ROOT)/flow/common/parasitics.tcl

# Placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
# The launch FIFO's cells stay fixed through global placement (launch_place.tcl).
# With the routability mode the placer inflated the cells around them without
# end: the overflow stayed near 0.77 after 2,260 iterations. Without it the
# placement ends at 0.10 in 377 (runs/exuma_rsd_place_2.rst).
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_post.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/resize_post.tcl
export PRE_DETAIL_PLACE_TCL = $(EXUMA_ROOT)/flow/common/repair_place.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS ?= 0

# Resistance on M8 and M9 for the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# Clock tree: the builder balances the top's own registers, and the hooks pad
# them and build the trunk to the partitions' clock pins
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The builder takes the clock gates for macros and clustered them over 665 um,
# so that the first tree gave 612 ps before any padding. Each gate now gets a
# branch of its own within 50 um. Leaf clusters of up to 30 sinks within 50 um
# suit the launch FIFO's 576 registers a gate along a 12 um channel: its
# registers spread over 37 ps instead of 58, with 85 fewer buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -macro_clustering_size 4 -macro_clustering_max_diameter 50 \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50

# Final stage: the partitions' closure layouts go into the GDS, and the
# SRAMs have none
export ADDITIONAL_GDS = $(EXUMA_ROOT)/build/rsd_lookup/results/asap7/rsd_lookup/closure_3/6_final.gds \
  $(EXUMA_ROOT)/build/rsd_bank/results/asap7/rsd_bank/closure_2/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Routing: clock nets off M2, as at the partitions. The global route must end
# without overflow, so that the repair after it can route its changes
# incrementally. On overflow the stage stops before detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
# The hook after global routing pads the trunk on the global route's
# parasitics, then repairs, so the flow's own repair before it is skipped
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The kit has no antenna rules, and antenna repair dropped the global routes of
# the congested top, so that the estimate after it stopped with EST-0005
export SKIP_ANTENNA_REPAIR = 1
# The detailed route ends after 24 rounds. Two runs reached 99 violations at
# the 24th, where the launch chain turns into LAUNCH across Hm, and later
# rounds took 10 to 15 minutes each for a few violations less (68 at the 29th).
export DETAILED_ROUTE_END_ITERATION = 24
