# Partition flows through placement

PARTITIONS := rsd_bank rsd_lookup
FLOW_HOME ?= /opt/orfs/flow
# Partitions run on a fixed thread count, since results depend on it and the
# stage hashes count it
PARTITION_CORES := 6

include flow/rsd_bank/sources.mk flow/rsd_lookup/sources.mk flow/common/stages.mk
# A partition's own settings of later stages, if it has any
include $(wildcard $(addprefix flow/,$(addsuffix /stages.mk,$(PARTITIONS))))
include $(wildcard $(addprefix flow/,$(addsuffix /route.mk,$(PARTITIONS))))

# Keep DFFHQx4 out, since it has no scan twin. This goes on the command line
# because the platform overwrites the variable.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

partition_results = build/$(1)/results/asap7/$(1)/base
# Each partition's final layout comes from its last timing closure round: the
# lookup's third (flow/closure3.mk), the bank's second (flow/closure2.mk)
FINAL_ROUND_rsd_lookup := closure3
FINAL_ROUND_rsd_bank := closure2
final_round = $(FINAL_ROUND_$(1))
final_variant = $(subst closure,closure_,$(FINAL_ROUND_$(1)))
final_results = build/$(1)/results/asap7/$(1)/$(call final_variant,$(1))
partition_orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(PARTITION_CORES) DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
  $($(1)_stage_vars) $(2)

# Stage inputs
partition_synth_inputs = $(call $(1)_sources,.) flow/$(1)/sources.mk flow/$(1)/config.mk \
  flow/common/settings.mk flow/constraints/$(1)_flow.sdc
partition_floorplan_inputs = flow/common/scan_swap.tcl flow/common/parasitics.tcl flow/common/pdn.tcl \
  flow/common/pins.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl
partition_place_inputs = flow/common/scan_stitch.tcl flow/common/repair_place.tcl $(wildcard flow/$(1)/stages.mk)
partition_cts_inputs = flow/common/stages.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/clock_procs.tcl \
  $(wildcard flow/$(1)/stages.mk flow/$(1)/cts_pre.tcl flow/$(1)/cts_post.tcl)
partition_route_inputs = flow/common/stages.mk flow/common/grt_pre.tcl flow/common/grt_post.tcl flow/common/clock_procs.tcl \
  $(wildcard flow/$(1)/stages.mk flow/$(1)/route.mk flow/$(1)/grt_pre.tcl flow/$(1)/grt_post.tcl)

# Run ORFS targets $(5) for level $(1) unless the stage result $(2) has beside
# it the hash of its inputs $(4) and of the previous stage $(3). Dates don't count.
partition_stage = \
  result=$(call partition_results,$(1))/$(2); \
  hash=$$( { yosys -V; openroad -version; echo "$(PARTITION_DONT_USE) $(PARTITION_CORES)"; \
    cat $(foreach stage,$(3),$(call partition_results,$(1))/$(stage).hash) $(4); } | sha256sum | cut -c1-64 ); \
  if [ -f $$result.odb ] && [ "$$hash" = "$$(cat $$result.hash 2>/dev/null)" ]; then \
    echo "$(1): $(2) is up to date"; \
  else \
    rm -f $$result.hash; \
    for target in $(5); do $(call partition_orfs,$(1),$$target) || exit 1; done; \
    echo $$hash > $$result.hash; \
  fi

PARTITION_SYNTH := $(addprefix synth-,$(PARTITIONS))
PARTITION_FLOORPLAN := $(addprefix floorplan-,$(PARTITIONS))
PARTITION_PLACE := $(addprefix place-,$(PARTITIONS))
PARTITION_CHECK := $(addprefix check-,$(PARTITIONS))
PARTITION_IMAGE := $(addprefix image-,$(PARTITIONS))
PARTITION_GLOBAL := $(addprefix global-place-,$(PARTITIONS))
PARTITION_CI := $(addprefix ci-,$(PARTITIONS))
PARTITION_CTS := $(addprefix cts-,$(PARTITIONS))
PARTITION_ROUTE := $(addprefix route-,$(PARTITIONS))
PARTITION_FINAL := $(addprefix final-,$(PARTITIONS))
.PHONY: $(PARTITION_SYNTH) $(PARTITION_FLOORPLAN) $(PARTITION_PLACE) $(PARTITION_CHECK) $(PARTITION_IMAGE) \
  $(PARTITION_GLOBAL) $(PARTITION_CI) $(PARTITION_CTS) $(PARTITION_ROUTE) $(PARTITION_FINAL)

$(PARTITION_SYNTH): synth-%:
	@$(call partition_stage,$*,1_synth,,$(call partition_synth_inputs,$*),clean_synth synth)

$(PARTITION_FLOORPLAN): floorplan-%: synth-%
	@$(call partition_stage,$*,2_floorplan,1_synth,$(call partition_floorplan_inputs,$*),do-floorplan)

$(PARTITION_PLACE): place-%: floorplan-%
	@$(call partition_stage,$*,3_place,2_floorplan,$(call partition_place_inputs,$*),do-place)

$(PARTITION_CTS): cts-%: place-%
	@$(call partition_stage,$*,4_cts,3_place,$(call partition_cts_inputs,$*),do-cts)

$(PARTITION_ROUTE): route-%: cts-%
	@$(call partition_stage,$*,5_route,4_cts,$(call partition_route_inputs,$*),do-route)

# Final report, parasitics, netlist and GDS
$(PARTITION_FINAL): final-%: route-%
	@$(call partition_stage,$*,6_final,5_route,$(call partition_route_inputs,$*),do-finish do-gds)

# Global placement alone, for CI
PARTITION_GLOBAL_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(PARTITION_GLOBAL): global-place-%: floorplan-%
	@$(call partition_stage,$*,3_3_place_gp,2_floorplan,$(call partition_place_inputs,$*),$(PARTITION_GLOBAL_STEPS))

# Hold the placed partition to its floorplan and scan targets, with the flow's
# settings as ORFS writes them
partition_check = \
  $(call partition_orfs,$(1),vars) > /dev/null && \
  LEVEL=$(1) ODB=$(call partition_results,$(1))/$(2).odb VARS=build/$(1)/objects/asap7/$(1)/base/vars.tcl \
  openroad -exit -no_init -threads $(PARTITION_CORES) scripts/check_floorplan.tcl

$(PARTITION_CHECK): check-%: place-%
	@$(call partition_check,$*,3_place)

$(PARTITION_CI): ci-%: global-place-%
	@$(call partition_check,$*,3_3_place_gp)

# Draw the placed partition for its run record
$(PARTITION_IMAGE): image-%: place-%
	ODB=$(call partition_results,$*)/3_place.odb BOXES=build/$*/place_boxes.txt \
	  openroad -exit -no_init flow/common/layout_boxes.tcl
	klayout -zz -rd boxes=build/$*/place_boxes.txt -rd out_file=build/$*/$*_place.png -rd size=900 \
	  -r flow/common/layout_image.py
