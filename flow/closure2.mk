# Second timing closure round on the routed partitions

# The first round's layout is extracted again and repaired once more with the
# same script, since the nets that the first round rerouted come out of the
# router with other delays than their estimate (runs/partitions_closure_4.rst).
# Its layout is the partition's final layout. The round routes few nets, so it
# runs on more threads than the first, and on most for the lookup, whose
# detailed route is the longest.
closure2_cores = $(if $(filter rsd_lookup,$(1)),8,6)

closure2_results = build/$(1)/results/asap7/$(1)/closure_2
# Sign-off's parasitics of the first round's layout
closure2_spef = build/signoff/$(1)_closure/parasitics/$(2).spef
closure2_orfs = $(call closure_orfs,$(1),FLOW_VARIANT=closure_2 NUM_CORES=$(call closure2_cores,$(1)) $(2))

# The level's own global route settings, which the hook reads first
closure2_grt_pre = $(firstword $(wildcard flow/$(1)/grt_pre.tcl) flow/common/grt_pre.tcl)

# Stage inputs
closure2_route_inputs = flow/closure2.mk flow/common/closure.tcl flow/common/closure2_pre.tcl flow/common/wires.tcl \
  flow/common/stages.mk flow/common/grt_pre.tcl $(call closure2_grt_pre,$(1)) flow/common/parasitics.tcl flow/constraints/$(1)_func.sdc \
  $(call closure_results,$(1))/6_final.hash $(call closure2_spef,$(1),SS) $(call closure2_spef,$(1),FF)
closure2_final_inputs = flow/closure2.mk $(call closure2_results,$(1))/5_route.hash

# The repair, on the first round's database and its sign-off parasitics of the
# slow and fast corners. The hook before the global route buffers the nets
# that the parasitics put over the slew limit.
closure2_route = \
  CLOSURE_ODB=$(CURDIR)/$(call closure_results,$(1))/6_final.odb \
  CLOSURE_SDC=$(CURDIR)/flow/constraints/$(1)_func.sdc \
  CLOSURE_SLOW_SPEF=$(CURDIR)/$(call closure2_spef,$(1),SS) \
  CLOSURE_FAST_SPEF=$(CURDIR)/$(call closure2_spef,$(1),FF) \
  $(call closure2_orfs,$(1),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/common/closure2_pre.tcl \
    CLOSURE_GRT_PRE=$(CURDIR)/$(call closure2_grt_pre,$(1)) \
    RUN_SCRIPT=$(CURDIR)/flow/common/closure.tcl RUN_LOG_NAME_STEM=5_closure run)

# Run $(4) for level $(1) unless the result $(2) of the second round has
# beside it the hash of its inputs $(3). Dates don't count.
closure2_stage = \
  result=$(call closure2_results,$(1))/$(2); \
  hash=$$( { openroad -version; echo "$(PARTITION_DONT_USE) $(call closure2_cores,$(1))"; cat $(3); } | sha256sum | cut -c1-64 ); \
  if [ -f $$result.odb ] && [ "$$hash" = "$$(cat $$result.hash 2>/dev/null)" ]; then \
    echo "$(1): closure round 2 $(2) is up to date"; \
  else \
    echo "$(1): closure round 2 $(2) starts"; \
    rm -f $$result.hash $$result.odb; \
    $(4) || exit 1; \
    [ -f $$result.odb ] || { echo "$(1): closure round 2 wrote no $$result.odb" >&2; exit 1; }; \
    echo $$hash > $$result.hash; \
  fi

# Extract the first round's layout with the sign-off command, unless its
# parasitics have beside them the hash of that layout's final stage
closure2_parasitics = \
  out=build/signoff/$(1)_closure; \
  hash=$$( { signoff --version; cat $(call closure_results,$(1))/6_final.hash; } | sha256sum | cut -c1-64 ); \
  if [ -f $(call closure2_spef,$(1),SS) ] && [ -f $(call closure2_spef,$(1),FF) ] && \
     [ "$$hash" = "$$(cat $$out.hash 2>/dev/null)" ]; then \
    echo "$(1): first closure round's parasitics are up to date"; \
  else \
    echo "$(1): first closure round's parasitics start"; \
    rm -f $$out.hash; \
    signoff run signoff/$(1).toml --only parasitics -D layout=closure --out $$out > $$out.log 2>&1 || \
      { tail -n 20 $$out.log >&2; exit 1; }; \
    for corner in SS FF; do \
      [ -f $$out/parasitics/$$corner.spef ] || { echo "$(1): no $$corner parasitics in $$out" >&2; exit 1; }; \
    done; \
    echo $$hash > $$out.hash; \
  fi

PARTITION_CLOSURE2 := $(addprefix closure2-,$(PARTITIONS))
.PHONY: $(PARTITION_CLOSURE2)

# Repair, route, then the flow's final report, parasitics, netlist and GDS
$(PARTITION_CLOSURE2): closure2-%: closure-%
	@$(call closure2_parasitics,$*)
	@$(call closure2_stage,$*,5_route,$(call closure2_route_inputs,$*),$(call closure2_route,$*))
	@$(call closure2_stage,$*,6_final,$(call closure2_final_inputs,$*),$(call closure2_orfs,$*,do-finish) && $(call closure2_orfs,$*,do-gds))
