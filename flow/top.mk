# Top level flow and partition views

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
# The top runs on a fixed thread count, since results depend on it and the
# stage hashes count it
TOP_CORES := 8

TOP_BUILD = $(TOP_ROOT)/build/exuma_rsd
TOP_RESULTS = $(TOP_BUILD)/results/asap7/exuma_rsd/base
TOP_CONFIG = $(TOP_ROOT)/flow/exuma_rsd/config.mk
TOP_VIEWS ?= $(TOP_ROOT)/build/abstract
# Synthesis reads every RTL file, because the parser resolves the partitions' submodules
# even though it leaves the partitions' bodies out
TOP_RTL_FILES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))

# The platform resets DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The partitions' stage settings reach the environment from flow/common/stages.mk, so the top's
# configuration sets each of them itself
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
  TOP_VIEWS=$(TOP_VIEWS) 'TOP_RTL_FILES=$(TOP_RTL_FILES)' 'DONT_USE_CELLS=$(TOP_DONT_USE)'

TOP_PARTITION_VIEWS = $(foreach p,rsd_lookup rsd_bank,$(addprefix $(TOP_VIEWS)/$(p)/$(p),.lef _slow.lib _typ.lib _fast.lib))
TOP_CTS_FILES = $(TOP_ROOT)/flow/exuma_rsd/cts_pre.tcl $(TOP_ROOT)/flow/exuma_rsd/cts_post.tcl \
  $(TOP_ROOT)/flow/exuma_rsd/clock_procs.tcl $(TOP_ROOT)/flow/common/clock_procs.tcl
# The hook after global routing is read by the route stage alone
TOP_ROUTE_FILES = $(TOP_ROOT)/flow/exuma_rsd/grt_post.tcl
TOP_FLOW_FILES = $(TOP_CONFIG) $(filter-out $(TOP_CTS_FILES) $(TOP_ROUTE_FILES),$(wildcard $(TOP_ROOT)/flow/exuma_rsd/*.tcl)) \
  $(wildcard $(TOP_ROOT)/flow/exuma_rsd/*.awk) $(TOP_ROOT)/flow/common/parasitics.tcl $(TOP_ROOT)/flow/common/repair_place.tcl \
  $(TOP_ROOT)/flow/common/grt_pre.tcl

TOP_SYNTH_INPUTS = $(TOP_CONFIG) $(TOP_RTL_FILES) $(TOP_ROOT)/flow/constraints/exuma_rsd_flow.sdc \
  $(TOP_PARTITION_VIEWS)
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOW_FILES) \
  $(TOP_PARTITION_VIEWS)
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW_FILES) \
  $(TOP_PARTITION_VIEWS)
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FLOW_FILES) $(TOP_CTS_FILES) \
  $(TOP_PARTITION_VIEWS) $(foreach p,rsd_lookup rsd_bank,$(TOP_VIEWS)/$(p)/$(p)_slow_clock.txt)
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW_FILES) $(TOP_ROUTE_FILES) \
  $(TOP_PARTITION_VIEWS)
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_FLOW_FILES) $(TOP_ROUTE_FILES) \
  $(TOP_PARTITION_VIEWS) $(foreach p,rsd_lookup rsd_bank,$(TOP_ROOT)/$(call final_results,$(p))/6_final.gds)

# Run a stage when the content of its inputs, or the tools, differ from the hash kept beside its
# result (1 stage, 2 result, 3 inputs, 4 flow targets)
define top_stage
	@mkdir -p $(dir $(2))
	@hash=$$( { yosys -V; openroad -version; echo '$(4) $(TOP_DONT_USE) $(TOP_CORES)'; \
	  cd $(TOP_ROOT) && sha256sum $(patsubst $(TOP_ROOT)/%,%,$(3)); } | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ "$$(cat $(2).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "exuma_rsd $(1): inputs unchanged, result kept"; \
	else \
	  echo "exuma_rsd $(1): running"; \
	  rm -f $(2).sha256; \
	  $(TOP_ORFS) $(4) && echo $$hash > $(2).sha256; \
	fi; \
	test -f $(2).sha256
endef

.PHONY: synth-exuma_rsd floorplan-exuma_rsd place-exuma_rsd cts-exuma_rsd route-exuma_rsd final-exuma_rsd

synth-exuma_rsd:
	$(call top_stage,synth,$(TOP_RESULTS)/1_synth.odb,$(TOP_SYNTH_INPUTS),clean_synth synth)

floorplan-exuma_rsd: synth-exuma_rsd
	$(call top_stage,floorplan,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_FLOORPLAN_INPUTS),do-floorplan)

place-exuma_rsd: floorplan-exuma_rsd
	$(call top_stage,place,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACE_INPUTS),do-place)

cts-exuma_rsd: place-exuma_rsd
	$(call top_stage,cts,$(TOP_RESULTS)/4_cts.odb,$(TOP_CTS_INPUTS),do-cts)

route-exuma_rsd: cts-exuma_rsd
	$(call top_stage,route,$(TOP_RESULTS)/5_route.odb,$(TOP_ROUTE_INPUTS),do-route)

# Final report, parasitics, netlist and GDS with the partitions' layouts
final-exuma_rsd: route-exuma_rsd $(call final_round,rsd_lookup)-rsd_lookup $(call final_round,rsd_bank)-rsd_bank
	$(call top_stage,final,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL_INPUTS),do-finish do-gds)

# Partition views (LEF, and Liberty at the slow, typical and fast corners), from the final
# layouts of their last closure round, or from the placed ones (TOP_ABSTRACT_STAGE = 3_place) for a trial of the top
TOP_ABSTRACT_STAGE ?= 6_final
TOP_ABSTRACT_SCRIPT = $(TOP_ROOT)/scripts/abstract.tcl
TOP_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
top_corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(filter-out %_250407.lib.gz,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*)))) \
  $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_LIB_DIR)/fakeram_256x128.lib
# A partition's final layout is that of its last closure round
top_partition_db = $(TOP_ROOT)/$(if $(filter 6_final,$(TOP_ABSTRACT_STAGE)),$(call final_results,$(1)),build/$(1)/results/asap7/$(1)/base)/$(TOP_ABSTRACT_STAGE)

# Write one corner of a partition's views (1 partition, 2 corner name, 3 Liberty corner, 4 write LEF)
define top_abstract_corner
	ABSTRACT_DESIGN=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_OUT=$(TOP_VIEWS)/$(1) \
	ABSTRACT_ODB=$(call top_partition_db,$(1)).odb ABSTRACT_SDC=$(call top_partition_db,$(1)).sdc \
	ABSTRACT_SPEF=$(call top_partition_db,$(1)).spef \
	ABSTRACT_PROPAGATED=$(if $(filter 3_%,$(TOP_ABSTRACT_STAGE)),0,1) \
	ABSTRACT_LEF=$(4) \
	ABSTRACT_LIBS='$(strip $(call top_corner_libs,$(3)))' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -threads $(TOP_CORES) -log $(TOP_VIEWS)/$(1)/$(1)_$(2).log $(TOP_ABSTRACT_SCRIPT) \
	  > /dev/null && grep '^abstract:' $(TOP_VIEWS)/$(1)/$(1)_$(2).log
endef

.PHONY: abstract-rsd_bank abstract-rsd_lookup
top_abstract_after = $(if $(filter 3_%,$(TOP_ABSTRACT_STAGE)),place,$(call final_round,$(1)))
abstract-rsd_bank: $(call top_abstract_after,rsd_bank)-rsd_bank
abstract-rsd_lookup: $(call top_abstract_after,rsd_lookup)-rsd_lookup
abstract-rsd_bank abstract-rsd_lookup: abstract-%:
	@mkdir -p $(TOP_VIEWS)/$*
	@result=$(TOP_VIEWS)/$*/$*.lef; \
	hash=$$( { openroad -version; echo '$(TOP_ABSTRACT_STAGE) slow typ fast'; \
	  sha256sum $(call top_partition_db,$*).odb $(call top_partition_db,$*).sdc $(TOP_ABSTRACT_SCRIPT) \
	  $(wildcard $(call top_partition_db,$*).spef) | sed 's| /.*/| |'; } | sha256sum | cut -c1-64 ); \
	if [ -f $$result ] && [ "$$(cat $$result.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$* views: inputs unchanged, kept"; \
	else \
	  rm -f $$result.sha256; \
	  $(call top_abstract_corner,$*,slow,SS,1) && \
	  $(call top_abstract_corner,$*,typ,TT,0) && \
	  $(call top_abstract_corner,$*,fast,FF,0) && \
	  echo $$hash > $$result.sha256; \
	fi; \
	test -f $$result.sha256

# Partition views before the top's synthesis, unless development points TOP_VIEWS elsewhere
ifeq ($(TOP_VIEWS),$(TOP_ROOT)/build/abstract)
synth-exuma_rsd: abstract-rsd_lookup abstract-rsd_bank
endif
