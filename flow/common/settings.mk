# Partition flow settings

# Locate the repository from this file
export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export COMMON_DIR = $(REPO_ROOT)/flow/common

export PLATFORM = asap7

# Synthesis, mapped for delay without the kit's adder cells. LVT comes first,
# so flops and tie cells are LVT.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Timing corners, macros' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Parasitics and derates for every step
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# Keep rows 1.08 um (four row heights) clear of each macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/repair_place.tcl
export SETUP_SLACK_MARGIN = 0
# Hold is repaired after the clock tree, with 10 ps to spare
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
