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
# Synthesis gives 5,510 um2 of cells with 9,174 flops. Scan adds 0.073 um2 a
# flop (669 um2), taps about 90 um2, the four macros 5,618 um2: 11,887 um2, so
# 26,416 um2 of core at 45%. The height is chosen for a 1.25:1 die, and both
# sides are whole multiples of the rows (2.16 um) and of the sites and M4/M5
# tracks (0.432 um). Core 162.216 x 160.92 um, 26,104 um2, 45.5%.
export DIE_AREA = 0 0 163.296 162.0
export CORE_AREA = 0.54 0.54 162.756 161.46
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
