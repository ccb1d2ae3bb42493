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
# Synthesis gives 4,350 um2 of cells (30,582 cells, 8,703 flops) and the eight
# macros 5,618 um2. At floorplan the scan swap (0.073 um2 a flop), taps and tie
# cells bring the total to 10,842 um2, so 45% needs 24,090 um2 of core. The
# height is the die's less 2 um for the margins, the width follows, both whole
# multiples of 2.16 and 0.432 um: die 73.44 x 332.64 um, core 72.36 x 331.56 um
# = 23,992 um2, 45.2%.
export DIE_AREA = 0 0 73.44 332.64
export CORE_AREA = 0.54 0.54 72.9 332.1
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# Placement
# Leave a third of each bin free for repair and for the hold buffers that the
# macro inputs will need. A trial global route of the placement had no overflow.
export PLACE_DENSITY = 0.62
