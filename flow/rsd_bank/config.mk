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
# Synthesis gives 4,510 um2 of cells (31,991 cells, 7,772 flops) and the four
# macros 5,618 um2. At floorplan the scan swap (0.073 um2 a flop), taps and tie
# cells bring the total to 10,929 um2, so 45% needs 24,290 um2 of core. The
# height is chosen for a 1.25:1 die, and both sides are whole multiples of the
# rows (2.16 um) and of the sites and M4/M5 tracks (0.432 um): die 158.544 x
# 155.52 um, core 157.464 x 154.44 um = 24,319 um2, 44.9%.
export DIE_AREA = 0 0 158.544 155.52
export CORE_AREA = 0.54 0.54 158.004 154.98
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
