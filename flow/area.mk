# Own checks on the final databases and netlists

AREA_LEVELS := rsd_bank rsd_lookup exuma_rsd
AREA_STAGE ?= 6_final
# A partition's final layout is that of its last closure round, the top's its routed base layout
area_results = $(if $(and $(filter rsd_%,$(1)),$(filter 6_final,$(2))),$(call final_results,$(1)),build/$(1)/results/asap7/$(1)/base)

.PHONY: $(addprefix area-,$(AREA_LEVELS)) four-state-netlist

# Hold a level to the SLVT share and, at the top, the channel widths, and
# report a partition's utilization
$(addprefix area-,$(AREA_LEVELS)): area-%:
	LEVEL=$* ODB=$(call area_results,$*,$(AREA_STAGE))/$(AREA_STAGE).odb openroad -exit -no_init scripts/area_check.tcl

# Run the four-state reset check on the top's netlist with the partitions' netlists linked in
FOUR_STATE_STAGE ?= 6_final
FOUR_STATE_NETLISTS ?= $(foreach level,exuma_rsd rsd_lookup rsd_bank,$(call area_results,$(level),$(FOUR_STATE_STAGE))/$(FOUR_STATE_STAGE).v)
FOUR_STATE_NETLIST_DIR ?= build/four_state_netlist

four-state-netlist:
	scripts/four_state_files.sh $(FOUR_STATE_NETLIST_DIR) $(FOUR_STATE_NETLISTS)
	FOUR_STATE_DIR=$(FOUR_STATE_NETLIST_DIR) scripts/four_state.sh $(FOUR_STATE_NETLIST_DIR)/files.txt
