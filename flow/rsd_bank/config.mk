# Sort bank partition

export DESIGN_NAME = rsd_bank
export DESIGN_NICKNAME = rsd_bank

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
LEVEL_DIR = $(REPO_ROOT)/flow/rsd_bank

# Sources
include $(LEVEL_DIR)/sources.mk
export VERILOG_FILES = $(call rsd_bank_sources,$(REPO_ROOT))
export SDC_FILE = $(REPO_ROOT)/flow/constraints/rsd_bank_flow.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# At floorplan the cells, taps and macros take 10,960 um2 (43.9% of the
# 157.464 x 158.76 um core of runs/rsd_bank_place_1.rst), so 45% needs
# 24,360 um2 of core. Both sides are whole multiples of the rows (2.16 um) and
# of the sites and M4/M5 tracks (0.432 um), and the width keeps the macro bands
# as they are: die 158.544 x 155.52 um, core 157.464 x 154.44 um = 24,319 um2,
# 45.1%.
export DIE_AREA = 0 0 158.544 155.52
export CORE_AREA = 0.54 0.54 158.004 154.98
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Placement
# Leave a third of each bin free for repair and for the hold buffers that the
# macro inputs will need. A trial global route of the placement had no overflow.
export PLACE_DENSITY = 0.62
