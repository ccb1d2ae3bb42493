# Functional ECO revision

# The ECO runs on a fixed thread count beside the other flows, since detailed
# routing depends on it and the hashes count it. The bank's route of the
# whole block takes more.
ECO_CORES := 6
ECO_CORES_rsd_bank := $(ECO_CORES)
ECO_CORES_exuma_rsd := $(ECO_CORES)

# The ECO revision is the committed tree of ECO_REVISION, unpacked under
# ECO_HOME, with the patch series of the specification applied in its order.
# ECO_HOME also holds the revision's builds. The copy is made again only when
# a folder that builds or checks the design changes, not for documents and
# run records.
ECO_REVISION ?= HEAD
ECO_HOME ?= build
ECO_SERIES := eco1_bank_bin_loop eco1_bank_bin_loop_tb eco2_partial_counter eco2_partial_counter_tb
ECO_PATCHES ?= $(foreach name,$(ECO_SERIES),eco/$(name).patch)
ECO_TREE = $(ECO_HOME)/eco/tree
ECO_VIEWS = $(ECO_HOME)/eco/abstract
ECO_LEVELS := rsd_bank exuma_rsd

# Results of the revision, and what each level's ECO starts from: the
# partitions' final layouts, of their last closure round, and the top's final one
eco_results = $(ECO_HOME)/$(1)/results/asap7/$(1)/eco
ECO_FROZEN_BANK ?= $(call final_results,rsd_bank)/6_final
ECO_FROZEN_TOP ?= $(TOP_RESULTS)/6_final
# The lookup has no functional ECO, so the revision takes its final layout
ECO_LOOKUP ?= $(call final_results,rsd_lookup)/6_final
eco_frozen_rsd_bank = $(ECO_FROZEN_BANK)
eco_frozen_exuma_rsd = $(ECO_FROZEN_TOP)

# ORFS on the revision: $(1) level, $(2) its config, $(3) targets
eco_orfs_rsd_bank = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(2) \
  WORK_HOME=$(abspath $(ECO_HOME))/rsd_bank FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES_rsd_bank) \
  DONT_USE_CELLS="$(PARTITION_DONT_USE)" $(rsd_bank_stage_vars) $(3)
# The top's netlist change and route take the frozen partitions' views, since
# the ECO moves no partition pin, and its final stage the revision's own
eco_orfs_exuma_rsd = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(2) \
  WORK_HOME=$(abspath $(ECO_HOME))/exuma_rsd FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES_exuma_rsd) \
  TOP_VIEWS=$(abspath $(or $(4),$(ECO_VIEWS))) 'DONT_USE_CELLS=$(TOP_DONT_USE)' \
  ADDITIONAL_GDS="$(abspath $(ECO_LOOKUP)).gds $(abspath $(call eco_results,rsd_bank))/6_final.gds" \
  TOP_RTL_FILES="$$(echo $(abspath $(ECO_TREE))/rtl/*.sv)" $(3)
eco_orfs = $(call eco_orfs_$(1),$(1),$(2),$(3),$(4))

# Run $(4) for level $(1) unless the result $(2) has beside it the hash of the
# files $(3) and the settings $(5). Dates don't count.
eco_stage = \
  result=$(call eco_results,$(1))/$(2); \
  hash=$$( { yosys -V; openroad -version; echo "$(PARTITION_DONT_USE) $(ECO_CORES_$(1)) $(ECO_ROUTE_ITERATIONS) $(5)"; \
    cat $(3); } | \
    sha256sum | cut -c1-64 ); \
  if [ -f $$result.odb ] && [ "$$hash" = "$$(cat $$result.hash 2>/dev/null)" ]; then \
    echo "$(1): eco $(2) is up to date"; \
  else \
    echo "$(1): eco $(2) starts"; \
    rm -f $$result.hash $$result.odb; \
    ( $(4) ) || exit 1; \
    [ -f $$result.odb ] || { echo "$(1): eco wrote no $$result.odb" >&2; exit 1; }; \
    echo $$hash > $$result.hash; \
  fi

.PHONY: eco eco-tree $(addprefix eco-,$(ECO_LEVELS)) $(addprefix eco-route-,$(ECO_LEVELS)) $(addprefix eco-synth-,$(ECO_LEVELS)) \
  $(addprefix eco-moved-,$(ECO_LEVELS)) $(addprefix eco-scan-shift-,$(ECO_LEVELS)) eco-abstract-rsd_bank \
  eco-abstract-rsd_lookup

eco: eco-exuma_rsd eco-scan-shift-rsd_bank eco-scan-shift-exuma_rsd

# Unpack the committed tree and apply the patch series to the copy
eco-tree:
	@for patch in $(ECO_PATCHES); do \
	  [ -f $$patch ] || { echo "eco: the patch $$patch is missing" >&2; exit 1; }; \
	done
	@tree=$$(git ls-tree $(ECO_REVISION) | grep -v -E '\s(doc|runs|README\.md|\.ci)$$') || exit 1; \
	hash=$$( { echo "$$tree"; cat $(ECO_PATCHES); } | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_TREE)/.hash ] && [ "$$hash" = "$$(cat $(ECO_TREE)/.hash)" ]; then \
	  echo "eco: the patched tree is up to date"; \
	else \
	  rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) && \
	  git archive $(ECO_REVISION) | tar -x -C $(ECO_TREE) || exit 1; \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --batch --forward -d $(ECO_TREE) < $$patch || exit 1; \
	  done; \
	  echo $$hash > $(ECO_TREE)/.hash; \
	fi

# Synthesise the patched RTL with the frozen revision's settings, from the
# copy. The shell expands the copy's file patterns when the stage runs.
eco_synth_inputs = $(ECO_TREE)/rtl/*.sv $(ECO_TREE)/flow/$(1)/* $(ECO_TREE)/flow/common/* $(ECO_TREE)/flow/constraints/*
eco-synth-rsd_bank: eco-tree
	@$(call eco_stage,rsd_bank,1_synth,$(call eco_synth_inputs,rsd_bank),$(call eco_orfs,rsd_bank,$(abspath $(ECO_TREE))/flow/rsd_bank/config.mk,clean_synth synth))

eco-synth-exuma_rsd: eco-tree abstract-rsd_bank abstract-rsd_lookup
	@$(call eco_stage,exuma_rsd,1_synth,$(call eco_synth_inputs,exuma_rsd) $(TOP_VIEWS)/rsd_bank/rsd_bank.lef.sha256 \
	  $(TOP_VIEWS)/rsd_lookup/rsd_lookup.lef.sha256,$(call eco_orfs,exuma_rsd,$(abspath $(ECO_TREE))/flow/exuma_rsd/config.mk,clean_synth synth,$(TOP_VIEWS)))

# Stage inputs
eco_flow_rsd_bank = flow/rsd_bank/config.mk flow/common/settings.mk flow/common/stages.mk flow/common/grt_pre.tcl
eco_flow_exuma_rsd = flow/exuma_rsd/config.mk flow/exuma_rsd/grt_pre.tcl flow/exuma_rsd/layer_rc.tcl
eco_route_inputs = $(ECO_SCRIPT_$(1)) $(ECO_CHANGES_$(1)) flow/eco/setup.tcl flow/eco/place_route.tcl flow/eco/cones.tcl \
  flow/eco/routing.tcl flow/eco/rectify.tcl flow/common/wires.tcl $(eco_flow_$(1)) $(call eco_results,$(1))/1_2_yosys.v \
  $(eco_frozen_$(1)).odb $(eco_frozen_$(1)).sdc
eco_repair_inputs = flow/eco/repair.tcl flow/eco/routing.tcl flow/common/wires.tcl flow/eco/global_route.tcl $(call eco_results,$(1))/5_eco.hash
eco_final_inputs = $(eco_flow_$(1)) $(call eco_results,$(1))/5_route.hash \
  $(if $(filter exuma_rsd,$(1)),$(call eco_results,rsd_bank)/6_final.gds $(ECO_LOOKUP).gds \
  $(ECO_VIEWS)/rsd_bank/rsd_bank.lef.sha256 $(ECO_VIEWS)/rsd_lookup/rsd_lookup.lef.sha256)

# The cone copy, placement and routing on the frozen database, with the flow's
# own settings. A route around held wires stops after ECO_ROUTE_ITERATIONS
# rounds: the top's ECO still had 3 violations after ten, falling by one to
# a dozen a round.
ECO_ROUTE_ITERATIONS ?= 20
# The netlist change: the top's comes from the comparison of the frozen
# netlist with the patched one. The bank's is a list of changes at the pins
# where its frozen netlist carries the changed signals (runs/eco_points_2.rst),
# since the comparison put 2,400 cells into its bin stage, which no route
# took (runs/eco_3.rst).
ECO_SCRIPT_rsd_bank := flow/eco/points.tcl
ECO_CHANGES_rsd_bank := flow/eco/eco1_bank.tcl
ECO_SCRIPT_exuma_rsd := flow/eco/eco.tcl
ECO_CHANGES_exuma_rsd :=

# Both changes are small and are routed around the held wires of the rest
ECO_ROUTE_MODE_rsd_bank := held
ECO_ROUTE_MODE_exuma_rsd := held
eco_route = \
  ECO_FROZEN_ODB=$(abspath $(eco_frozen_$(1))).odb ECO_FROZEN_SDC=$(abspath $(eco_frozen_$(1))).sdc \
  ECO_NETLIST_ODB=$(abspath $(call eco_results,$(1)))/1_synth.odb ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
  ECO_ROUTE_MODE=$(ECO_ROUTE_MODE_$(1)) ECO_CHANGE_SCRIPT=$(if $(ECO_CHANGES_$(1)),$(CURDIR)/$(ECO_CHANGES_$(1))) \
  $(call eco_orfs,$(1),$(CURDIR)/flow/$(1)/config.mk,RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$(1)) RUN_LOG_NAME_STEM=5_eco run,$(TOP_VIEWS))

# Repair rounds on the routed ECO: check the tiles that the routed nets reach,
# in the frozen layout too, and route both nets of each violation that the
# frozen layout lacks again, up to ECO_REPAIR_ROUNDS_<level> times. On the
# scratch bank ECO each round removed every such violation and made as many
# new ones (runs/eco_flow_1.rst). On ECO 1 two rounds took the router's items
# against held wires from 7 to 4, with 2 DRC markers in place of 1
# (runs/partitions_closure_4.rst). The top's were not run.
# $(1) level, $(2) step, $(3) database, $(4) report, $(5) log name.
ECO_REPAIR_ROUNDS_rsd_bank ?= 2
ECO_REPAIR_ROUNDS_exuma_rsd ?= 0
eco_reports = $(ECO_HOME)/$(1)/reports/asap7/$(1)/eco
eco_repair = \
  ECO_REPAIR_STEP=$(2) ECO_REPAIR_ODB=$(3) ECO_REPAIR_REPORT=$(4) \
  ECO_REPAIR_TILES=$(abspath $(call eco_results,$(1)))/eco_tiles.txt \
  ECO_REPAIR_FROZEN=$(abspath $(call eco_reports,$(1)))/eco_drc_frozen.rpt \
  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
  $(call eco_orfs,$(1),$(CURDIR)/flow/$(1)/config.mk,RUN_SCRIPT=$(CURDIR)/flow/eco/repair.tcl RUN_LOG_NAME_STEM=$(5) run,$(TOP_VIEWS))
eco_repair_rounds = \
  results=$(abspath $(call eco_results,$(1))); reports=$(abspath $(call eco_reports,$(1))); \
  logs=$(abspath $(ECO_HOME))/$(1)/logs/asap7/$(1)/eco; \
  rm -f $$reports/eco_drc_*; \
  cp $$results/5_eco.odb $$results/5_repair.odb || exit 1; \
  for round in $$(seq 1 $(ECO_REPAIR_ROUNDS_$(1))); do \
    ECO_REPAIR_APPEND=1 $(call eco_repair,$(1),check,$(abspath $(eco_frozen_$(1))).odb,$$reports/eco_drc_frozen.rpt,5_eco_frozen_$$round) && \
    $(call eco_repair,$(1),check,$$results/5_repair.odb,$$reports/eco_drc_$$round.rpt,5_eco_check_$$round) && \
    $(call eco_repair,$(1),route,$$results/5_repair.odb,$$reports/eco_drc_$$round.rpt,5_eco_route_$$round) || exit 1; \
    grep -q '^eco repair: 0 violations that the frozen layout lacks' $$logs/5_eco_route_$$round.log && break; \
  done; \
  mv $$results/5_repair.odb $$results/5_route.odb

# The flow's route on the placed ECO: the project's global route, which may
# end with overflow, then the flow's own detailed route and fill
ECO_GLOBAL_ROUTE_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
eco_full_route = \
  results=$(abspath $(call eco_results,$(1))); \
  cp $$results/5_eco.odb $$results/4_cts.odb && cp $$results/5_route.sdc $$results/4_cts.sdc && \
  $(call eco_orfs,$(1),$(CURDIR)/flow/$(1)/config.mk,GLOBAL_ROUTE_ARGS="$(ECO_GLOBAL_ROUTE_ARGS)" \
    RUN_SCRIPT=$(CURDIR)/flow/eco/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run,$(TOP_VIEWS)) && \
  $(call eco_orfs,$(1),$(CURDIR)/flow/$(1)/config.mk,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_VIEWS))
eco_route_stage = $(if $(filter full,$(ECO_ROUTE_MODE_$(1))),$(call eco_full_route,$(1)),$(call eco_repair_rounds,$(1)))

# Stop unless the frozen database is there
eco_require = \
  for file in $(eco_frozen_$(1)).odb $(eco_frozen_$(1)).sdc; do \
    [ -f $$file ] || { echo "eco-$(1): $$file of the frozen revision is missing" >&2; exit 1; }; \
  done

# Count the cells that the ECO moved and added against the frozen database.
# The specification allows 300 moved cells in each partition.
ECO_MOVE_LIMIT := 300
eco_moved = \
  ECO_LEVEL=$(1) ECO_FROZEN_ODB=$(eco_frozen_$(1)).odb ECO_ODB=$(2) ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) \
  openroad -exit -no_init -threads $(ECO_CORES) -log $(call eco_results,$(1))/eco_moved_cells.log \
    scripts/eco_moved_cells.tcl > /dev/null; \
  status=$$?; grep '^eco_moved_cells:' $(call eco_results,$(1))/eco_moved_cells.log; exit $$status

# Patch, synthesise and route, then the flow's final report, parasitics,
# netlist and GDS, and the moved-cell count. The top's route needs only the
# frozen partitions, and its final stage the ECO bank.
eco-route-rsd_bank: eco-synth-rsd_bank $(call final_round,rsd_bank)-rsd_bank
eco-route-exuma_rsd: eco-synth-exuma_rsd final-exuma_rsd
eco-route-rsd_bank eco-route-exuma_rsd: eco-route-%:
	@$(call eco_require,$*)
	@$(call eco_stage,$*,5_eco,$(call eco_route_inputs,$*),$(call eco_route,$*),$(ECO_ROUTE_MODE_$*))
	@$(call eco_stage,$*,5_route,$(call eco_repair_inputs,$*),$(call eco_route_stage,$*),$(ECO_REPAIR_ROUNDS_$*) $(ECO_ROUTE_MODE_$*) $(ECO_GLOBAL_ROUTE_ARGS))

eco-rsd_bank: eco-route-rsd_bank
eco-exuma_rsd: eco-route-exuma_rsd eco-abstract-rsd_bank eco-abstract-rsd_lookup $(call final_round,rsd_lookup)-rsd_lookup
eco-rsd_bank eco-exuma_rsd: eco-%:
	@$(call eco_stage,$*,6_final,$(call eco_final_inputs,$*),$(call eco_orfs,$*,$(CURDIR)/flow/$*/config.mk,do-finish) && \
	  $(call eco_orfs,$*,$(CURDIR)/flow/$*/config.mk,do-gds))
	@$(call eco_moved,$*,$(call eco_results,$*)/6_final.odb)

# The moved-cell count alone, on the revision's database or on ECO_ODB
$(addprefix eco-moved-,$(ECO_LEVELS)): eco-moved-%:
	@$(call eco_moved,$*,$(or $(ECO_ODB),$(call eco_results,$*)/6_final.odb))

# Views of the ECO bank and of the lookup's final layout, one corner an
# OpenROAD session as for the frozen revision
eco_abstract_db_rsd_bank = $(call eco_results,rsd_bank)/6_final
eco_abstract_db_rsd_lookup = $(ECO_LOOKUP)
eco_abstract_corner = \
  ABSTRACT_DESIGN=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_OUT=$(ECO_VIEWS)/$(1) \
  ABSTRACT_ODB=$(eco_abstract_db_$(1)).odb ABSTRACT_SDC=$(eco_abstract_db_$(1)).sdc \
  ABSTRACT_SPEF=$(eco_abstract_db_$(1)).spef ABSTRACT_PROPAGATED=1 ABSTRACT_LEF=$(4) \
  ABSTRACT_LIBS='$(strip $(call top_corner_libs,$(3)))' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -exit -no_init -threads $(ECO_CORES) -log $(ECO_VIEWS)/$(1)/$(1)_$(2).log $(TOP_ABSTRACT_SCRIPT) \
    > /dev/null && grep '^abstract:' $(ECO_VIEWS)/$(1)/$(1)_$(2).log

eco-abstract-rsd_bank: eco-rsd_bank
eco-abstract-rsd_lookup: $(call final_round,rsd_lookup)-rsd_lookup
eco-abstract-rsd_bank eco-abstract-rsd_lookup: eco-abstract-%:
	@mkdir -p $(ECO_VIEWS)/$*
	@result=$(ECO_VIEWS)/$*/$*.lef; \
	hash=$$( { openroad -version; echo 'slow typ fast'; cat $(eco_abstract_db_$*).hash \
	  $(TOP_ABSTRACT_SCRIPT); } | sha256sum | cut -c1-64 ); \
	if [ -f $$result ] && [ "$$(cat $$result.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$* eco views: inputs unchanged, kept"; \
	else \
	  rm -f $$result.sha256; \
	  $(call eco_abstract_corner,$*,slow,SS,1) && \
	  $(call eco_abstract_corner,$*,typ,TT,0) && \
	  $(call eco_abstract_corner,$*,fast,FF,0) && \
	  echo $$hash > $$result.sha256; \
	fi; \
	test -f $$result.sha256

# Shift through every chain of the revision's netlists. The scan check reads a
# build tree, so one is linked from the ECO results and the unchanged lookup.
ECO_SCAN_BUILD = $(ECO_HOME)/eco/scan_build
eco_scan_link = mkdir -p $(dir $(ECO_SCAN_BUILD)/$(2)) && ln -sfn $(abspath $(1)) $(ECO_SCAN_BUILD)/$(2)
eco-scan-shift-rsd_bank: eco-rsd_bank
eco-scan-shift-exuma_rsd: eco-exuma_rsd
$(addprefix eco-scan-shift-,$(ECO_LEVELS)): eco-scan-shift-%:
	@$(call eco_scan_link,$(call eco_results,rsd_bank)/6_final.v,rsd_bank/results/asap7/rsd_bank/$(call final_variant,rsd_bank)/6_final.v)
	@$(call eco_scan_link,$(call eco_results,rsd_bank)/6_final.v,rsd_bank/results/asap7/rsd_bank/base/6_final.v)
	@$(call eco_scan_link,$(call eco_results,rsd_bank)/scan_chains.txt,rsd_bank/results/asap7/rsd_bank/base/scan_chains.txt)
	@if [ $* = exuma_rsd ]; then \
	  $(call eco_scan_link,$(ECO_LOOKUP).v,rsd_lookup/results/asap7/rsd_lookup/$(call final_variant,rsd_lookup)/6_final.v) && \
	  $(call eco_scan_link,$(call partition_results,rsd_lookup)/scan_chains.txt,rsd_lookup/results/asap7/rsd_lookup/base/scan_chains.txt) && \
	  $(call eco_scan_link,$(call eco_results,exuma_rsd)/6_final.v,exuma_rsd/results/asap7/exuma_rsd/base/6_final.v) && \
	  $(call eco_scan_link,$(call eco_results,exuma_rsd)/scan_chains.txt,exuma_rsd/results/asap7/exuma_rsd/base/scan_chains.txt); \
	fi
	SCAN_BUILD=$(ECO_SCAN_BUILD) SCAN_WORK=$(ECO_HOME)/eco/scan_shift/$* scripts/scan_shift.sh $*

# Hand-off constraints are written on the final layout with the corners that
# sign-off times, the partitions' views at the top and the macros' typical views
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_CORNERS := SS TT FF
handoff_view_SS := slow
handoff_view_TT := typ
handoff_view_FF := fast
handoff_views_frozen = $(TOP_VIEWS)
handoff_views_eco = $(ECO_VIEWS)
handoff_macros_rsd_lookup := fakeram_256x64
handoff_macros_rsd_bank := fakeram_256x128
handoff_macros_exuma_rsd := fakeram_256x64 fakeram_256x128

# Liberty of one level at one corner: $(1) corner, $(2) revision, $(3) level
handoff_libs = $(filter-out $(TOP_LIB_DIR)/fakeram_%,$(call top_corner_libs,$(1))) \
  $(foreach macro,$(handoff_macros_$(3)),$(TOP_LIB_DIR)/$(macro).lib) \
  $(if $(filter exuma_rsd,$(3)),$(foreach p,rsd_lookup rsd_bank,$(handoff_views_$(2))/$(p)/$(p)_$(handoff_view_$(1)).lib))

# Write one mode's constraints and load them alone on the hand-off netlist,
# then take them: $(1) revision, $(2) level, $(3) results, $(4) constraints
# folder, $(5) mode
handoff_sdc = \
  log=$(HANDOFF_LOGS)/$(1)/$(2)_$(5); \
  { HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef HANDOFF_SDC=$(4)/$(2)_$(5).sdc \
    HANDOFF_OUT=$$log.sdc HANDOFF_CORNERS='$(HANDOFF_CORNERS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(strip $(call handoff_libs,$(corner),$(1),$(2)))') \
    openroad -exit -no_init -threads $(NUM_CORES) -log $$log.log scripts/handoff_sdc.tcl > /dev/null; \
    status=$$?; grep '^handoff_sdc:' $$log.log; [ $$status -eq 0 ]; } && \
  { CHECK_SDC=$$log.sdc CHECK_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v CHECK_LEVEL=$(2) \
    CHECK_LIBS='$(strip $(call handoff_libs,SS,$(1),$(2)))' \
    sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $${log}_check.log 2>&1; \
    status=$$?; grep '^handoff_sdc_check:' $${log}_check.log; [ $$status -eq 0 ]; } && \
  cp $$log.sdc $(HANDOFF)/$(1)/$(2)/$(2)_$(5).sdc

# Copy one level's hand-off views and write its constraints: $(1) revision,
# $(2) level, $(3) results, $(4) constraints folder, $(5) partition views
# folder or nothing
handoff_level = \
  rm -rf $(HANDOFF)/$(1)/$(2) $(HANDOFF_LOGS)/$(1)/$(2)_* && mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_LOGS)/$(1) && \
  cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds && \
  cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v && \
  cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(2)/$(2).spef && \
  { $(call handoff_sdc,$(1),$(2),$(3),$(4),func); } && \
  { $(call handoff_sdc,$(1),$(2),$(3),$(4),shift); } \
  $(if $(5),&& cp $(5)/$(2)/$(2).lef $(5)/$(2)/$(2)_slow.lib $(5)/$(2)/$(2)_typ.lib $(5)/$(2)/$(2)_fast.lib $(HANDOFF)/$(1)/$(2)/)
