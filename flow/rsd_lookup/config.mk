# Lookup partition

export DESIGN_NAME = rsd_lookup
export DESIGN_NICKNAME = rsd_lookup

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
LEVEL_DIR = $(REPO_ROOT)/flow/rsd_lookup

# Sources
include $(LEVEL_DIR)/sources.mk
export VERILOG_FILES = $(call rsd_lookup_sources,$(REPO_ROOT))
export SDC_FILE = $(REPO_ROOT)/flow/constraints/rsd_lookup_flow.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# At floorplan the cells, taps and macros of the lookup with the bank
# multiplexer take 11,300 um2 (47.1% of the 72.36 x 331.56 um core of
# runs/rsd_lookup_route_4.rst), so 45% needs 25,110 um2 of core. The height
# stays the die's, and the width follows in whole sites: die 76.788 x
# 332.64 um, core 75.708 x 331.56 um = 25,102 um2, 45.0%.
export DIE_AREA = 0 0 76.788 332.64
export CORE_AREA = 0.54 0.54 76.248 332.1
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Placement
# Leave a third of each bin free for repair and for the hold buffers that the
# macro inputs will need. A trial global route of the placement had no overflow.
export PLACE_DENSITY = 0.62
