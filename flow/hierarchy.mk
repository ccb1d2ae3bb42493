# Clock tree and flat timing across the hierarchy

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Stage and parasitics. Only the routed layouts come with extracted parasitics, so any
# earlier stage is timed on the placer's estimates.
HIERARCHY_STAGE ?= 6_final
HIERARCHY_PARASITICS ?= $(if $(filter 6_final,$(HIERARCHY_STAGE)),extracted,estimated)
HIERARCHY_BUILD ?= build
HIERARCHY_VIEWS ?= build/hierarchy/$(HIERARCHY_STAGE)
CLOCK_TREE_DIR ?= build/clock_tree
FLAT_TIMING_DIR ?= build/flat_timing

# Cell Liberty of a corner (SS, TT or FF) in the platform's releases, with the SRAMs' typical view
HIERARCHY_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
hierarchy_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HIERARCHY_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(HIERARCHY_LIB_DIR)/fakeram_256x64.lib $(HIERARCHY_LIB_DIR)/fakeram_256x128.lib

HIERARCHY_ENV = HIERARCHY_STAGE=$(HIERARCHY_STAGE) HIERARCHY_PARASITICS=$(HIERARCHY_PARASITICS) \
  HIERARCHY_BUILD=$(HIERARCHY_BUILD) HIERARCHY_VIEWS=$(HIERARCHY_VIEWS) \
  CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) FLAT_TIMING_DIR=$(FLAT_TIMING_DIR)

# Write each level's netlist where the flow wrote none, and the placer's parasitics when the
# stage has no extracted ones. Both are renewed whenever the database is newer. A level without
# a database is left to the scripts, which report it.
HIERARCHY_VIEW_TCL = foreach lib {$(call hierarchy_libs,SS)} { read_liberty \$$lib }; read_db $$database; \
  if {$$netlist} { write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $$views/$$level.v }; \
  if {$$estimate} { read_sdc $$results/$(HIERARCHY_STAGE).sdc; set_propagated_clock [all_clocks]; \
    source flow/common/parasitics.tcl; estimate_parasitics -placement -spef_file $$views/$$level.spef }

.PHONY: hierarchy-views
hierarchy-views:
	@mkdir -p $(HIERARCHY_VIEWS)
	@views=$(HIERARCHY_VIEWS); \
	for level in rsd_lookup rsd_bank exuma_rsd; do \
	  results=$(HIERARCHY_BUILD)/$$level/results/asap7/$$level/base; \
	  [ $$level = exuma_rsd ] || [ $(HIERARCHY_STAGE) != 6_final ] || \
	    results=$${results%/base}/$$( [ $$level = rsd_lookup ] && echo $(call final_variant,rsd_lookup) || echo $(call final_variant,rsd_bank) ); \
	  database=$$results/$(HIERARCHY_STAGE).odb; \
	  [ -f $$database ] || { echo "hierarchy: $$level has no $$database"; continue; }; \
	  netlist=0; estimate=0; \
	  [ -f $$results/$(HIERARCHY_STAGE).v ] || [ $$views/$$level.v -nt $$database ] || netlist=1; \
	  [ $(HIERARCHY_PARASITICS) = extracted ] || [ $$views/$$level.spef -nt $$database ] || estimate=1; \
	  [ $$netlist$$estimate = 00 ] && continue; \
	  echo "hierarchy: $$level, netlist $$netlist, estimated parasitics $$estimate, from $$database"; \
	  echo "$(HIERARCHY_VIEW_TCL)" | PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -exit -threads 1 > $$views/$$level.log 2>&1 || \
	    { echo "hierarchy: $$level failed, see $$views/$$level.log"; rm -f $$views/$$level.v $$views/$$level.spef; exit 1; }; \
	done

# Mode and corner of a session's stem
hierarchy_stem = $(subst _, ,$(notdir $(1)))

# Measure one level at one mode and corner (the stem is LEVEL/MODE_CORNER)
$(CLOCK_TREE_DIR)/sessions/%.result:
	@mkdir -p $(dir $@) && rm -f $@
	@echo "clock_tree: $(patsubst %/,%,$(dir $*)) $(call hierarchy_stem,$*) started"
	@$(HIERARCHY_ENV) CLOCK_TREE_STEP=measure LEVEL=$(patsubst %/,%,$(dir $*)) \
	  MODE=$(word 1,$(call hierarchy_stem,$*)) CORNER=$(word 2,$(call hierarchy_stem,$*)) \
	  LIBS='$(call hierarchy_libs,$(word 2,$(call hierarchy_stem,$*)))' \
	  sta -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl > $(basename $@).log 2>&1; \
	  grep '^clock_tree:' $(basename $@).log | grep -v 'reading\|measuring'

CLOCK_TREE_RESULTS = $(foreach level,exuma_rsd rsd_lookup rsd_bank,$(foreach mode,func shift, \
  $(foreach corner,SS TT FF,$(CLOCK_TREE_DIR)/sessions/$(level)/$(mode)_$(corner).result)))

# Clock insertion delay and skew, flat across the hierarchy and of each partition alone
.PHONY: clock-tree
clock-tree: hierarchy-views
	@rm -rf $(CLOCK_TREE_DIR)/sessions
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(NUM_CORES) $(CLOCK_TREE_RESULTS) || true
	@$(HIERARCHY_ENV) CLOCK_TREE_STEP=summary sta -no_init -no_splash -exit scripts/clock_tree.tcl

# Time the whole block at one mode and corner (the stem is MODE_CORNER)
$(FLAT_TIMING_DIR)/sessions/%.result:
	@mkdir -p $(dir $@) && rm -f $@ $(basename $@).rpt
	@echo "flat_timing: $(call hierarchy_stem,$*) started"
	@$(HIERARCHY_ENV) FLAT_TIMING_STEP=measure MODE=$(word 1,$(call hierarchy_stem,$*)) \
	  CORNER=$(word 2,$(call hierarchy_stem,$*)) LIBS='$(call hierarchy_libs,$(word 2,$(call hierarchy_stem,$*)))' \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(basename $@).log 2>&1; \
	  grep '^flat_timing:' $(basename $@).log | grep -v 'reading\|timing \(setup\|hold\)$$'

FLAT_TIMING_RESULTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_TIMING_DIR)/sessions/$(mode)_$(corner).result))

# Setup at SS and hold at SS and FF of the whole block, the partitions' netlists in place
.PHONY: flat-timing
flat-timing: hierarchy-views
	@rm -rf $(FLAT_TIMING_DIR)/sessions
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(NUM_CORES) $(filter %_SS.result,$(FLAT_TIMING_RESULTS)) || true
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(NUM_CORES) $(filter-out %_SS.result,$(FLAT_TIMING_RESULTS)) || true
	@$(HIERARCHY_ENV) FLAT_TIMING_STEP=summary sta -no_init -no_splash -exit scripts/flat_timing.tcl
