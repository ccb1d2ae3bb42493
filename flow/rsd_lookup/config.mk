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
# Synthesis gives 4,336 um2 of cells with 8,703 flops. Scan adds 0.073 um2 a
# flop (634 um2), taps about 150 um2, the eight macros 5,618 um2: 10,738 um2,
# so 23,862 um2 of core at 45%. The height is the die's less the margins, the
# width follows, both whole multiples of 2.16 and 0.432 um. Core 67.608 x
# 344.52 um, 23,293 um2, 46.1%.
export DIE_AREA = 0 0 68.688 345.6
export CORE_AREA = 0.54 0.54 68.148 345.06
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
