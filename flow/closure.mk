# Timing closure on the routed partitions

# The closure runs on a fixed thread count, since detailed routing depends on
# it and the hashes count it. At 4 threads beside another level's route, the
# lookup's router rounds took 50 to 60 minutes each at first.
CLOSURE_CORES := 8

closure_results = build/$(1)/results/asap7/$(1)/closure
# Sign-off's parasitics of the base layout, from scripts/signoff.sh
closure_spef = build/signoff/$(1)_base/parasitics/$(2).spef
closure_orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) FLOW_VARIANT=closure NUM_CORES=$(CLOSURE_CORES) \
  DONT_USE_CELLS="$(PARTITION_DONT_USE)" $($(1)_stage_vars) NUM_CORES=$(CLOSURE_CORES) $(2)

# Stage inputs
closure_route_inputs = flow/closure.mk flow/common/closure.tcl flow/common/wires.tcl flow/common/stages.mk flow/common/grt_pre.tcl \
  flow/common/parasitics.tcl flow/constraints/$(1)_func.sdc $(call partition_results,$(1))/6_final.hash \
  $(call closure_spef,$(1),SS) $(call closure_spef,$(1),FF)
closure_final_inputs = flow/closure.mk $(call closure_results,$(1))/5_route.hash

# The ECO round, on the base database and the sign-off parasitics of the slow
# and fast corners
closure_route = \
  CLOSURE_ODB=$(CURDIR)/$(call partition_results,$(1))/6_final.odb \
  CLOSURE_SDC=$(CURDIR)/flow/constraints/$(1)_func.sdc \
  CLOSURE_SLOW_SPEF=$(CURDIR)/$(call closure_spef,$(1),SS) \
  CLOSURE_FAST_SPEF=$(CURDIR)/$(call closure_spef,$(1),FF) \
  $(call closure_orfs,$(1),RUN_SCRIPT=$(CURDIR)/flow/common/closure.tcl RUN_LOG_NAME_STEM=5_closure run)

# Run $(4) for level $(1) unless the closure result $(2) has beside it the hash
# of its inputs $(3). Dates don't count.
closure_stage = \
  result=$(call closure_results,$(1))/$(2); \
  hash=$$( { openroad -version; echo "$(PARTITION_DONT_USE) $(CLOSURE_CORES)"; cat $(3); } | sha256sum | cut -c1-64 ); \
  if [ -f $$result.odb ] && [ "$$hash" = "$$(cat $$result.hash 2>/dev/null)" ]; then \
    echo "$(1): closure $(2) is up to date"; \
  else \
    echo "$(1): closure $(2) starts"; \
    rm -f $$result.hash $$result.odb; \
    $(4) || exit 1; \
    [ -f $$result.odb ] || { echo "$(1): closure wrote no $$result.odb" >&2; exit 1; }; \
    echo $$hash > $$result.hash; \
  fi

# Extract the base layout with the sign-off command, unless its parasitics have
# beside them the hash of the base layout's stage
closure_parasitics = \
  out=build/signoff/$(1)_base; \
  hash=$$( { signoff --version; cat $(call partition_results,$(1))/6_final.hash; } | sha256sum | cut -c1-64 ); \
  if [ -f $(call closure_spef,$(1),SS) ] && [ -f $(call closure_spef,$(1),FF) ] && \
     [ "$$hash" = "$$(cat $$out.hash 2>/dev/null)" ]; then \
    echo "$(1): base parasitics are up to date"; \
  else \
    echo "$(1): base parasitics start"; \
    rm -f $$out.hash; \
    signoff run signoff/$(1).toml --only parasitics -D layout=base --out $$out > $$out.log 2>&1 || \
      { tail -n 20 $$out.log >&2; exit 1; }; \
    for corner in SS FF; do \
      [ -f $$out/parasitics/$$corner.spef ] || { echo "$(1): no $$corner parasitics in $$out" >&2; exit 1; }; \
    done; \
    echo $$hash > $$out.hash; \
  fi

PARTITION_CLOSURE := $(addprefix closure-,$(PARTITIONS))
.PHONY: $(PARTITION_CLOSURE)

# Repair, route, then the flow's final report, parasitics, netlist and GDS
$(PARTITION_CLOSURE): closure-%: final-%
	@mkdir -p build/signoff
	@$(call closure_parasitics,$*)
	@$(call closure_stage,$*,5_route,$(call closure_route_inputs,$*),$(call closure_route,$*))
	@$(call closure_stage,$*,6_final,$(call closure_final_inputs,$*),$(call closure_orfs,$*,do-finish) && $(call closure_orfs,$*,do-gds))
