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
# Synthesis gives 4,562 um2 of cells (32,345 cells, 7,677 flops) and the four
# macros 5,618 um2. At floorplan the scan swap (0.073 um2 a flop), taps and tie
# cells bring the total to 10,960 um2, so 45% needs 24,360 um2 of core. The
# height sets the top die: two banks, Hm, the south channel and the margin give
# 2 x 159.84 + 24.3 = 343.98 um, and the lookup, two banks, three channels and
# the hit strip give 430.11 um of width, 1.25:1. Both sides are whole multiples
# of the rows (2.16 um) and of the sites and M4/M5 tracks (0.432 um): die
# 158.544 x 159.84 um, core 157.464 x 158.76 um = 24,999 um2, 43.8%.
export DIE_AREA = 0 0 158.544 159.84
export CORE_AREA = 0.54 0.54 158.004 159.3
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Placement
# Leave a third of each bin free for repair and for the hold buffers that the
# macro inputs will need. A trial global route of the placement had no overflow.
export PLACE_DENSITY = 0.62
