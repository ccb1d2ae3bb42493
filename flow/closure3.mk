# Third timing closure round on the lookup

# The lookup's second round missed setup by 12.6 ps behind a buffer that its
# hook had resized on the placement's estimate of a long net
# (runs/partitions_closure_6.rst). The third round extracts the second round's
# layout, buffers only the long wires on the paths that fail or nearly fail and
# the loads near the slew limit, and holds every other cell and net, so that
# the closure script's repair changes nothing. Its layout is the lookup's final layout. The bank signs off on its
# second round's layout, which stays its final one.
CLOSURE3_LEVELS := rsd_lookup
closure3_cores = 8

# A trial of the round can write to a variant of its own
CLOSURE3_VARIANT ?= closure_3
closure3_results = build/$(1)/results/asap7/$(1)/$(CLOSURE3_VARIANT)
# Sign-off's parasitics of the second round's layout
closure3_spef = build/signoff/$(1)_closure_2/parasitics/$(2).spef
closure3_orfs = $(call closure_orfs,$(1),FLOW_VARIANT=$(CLOSURE3_VARIANT) NUM_CORES=$(closure3_cores) $(2))

# Stage inputs
closure3_route_inputs = flow/closure3.mk flow/common/closure.tcl flow/common/closure3_pre.tcl \
  flow/common/closure_release.tcl flow/common/wires.tcl flow/common/stages.mk flow/common/grt_pre.tcl \
  $(call closure2_grt_pre,$(1)) flow/common/parasitics.tcl flow/constraints/$(1)_func.sdc \
  $(call closure2_results,$(1))/6_final.hash $(call closure3_spef,$(1),SS) $(call closure3_spef,$(1),FF)
closure3_final_inputs = flow/closure3.mk $(call closure3_results,$(1))/5_route.hash

# The round's repair on the second round's database, then the release of the
# cells that the hook held
closure3_route = \
  CLOSURE_ODB=$(CURDIR)/$(call closure2_results,$(1))/6_final.odb \
  CLOSURE_SDC=$(CURDIR)/flow/constraints/$(1)_func.sdc \
  CLOSURE_SLOW_SPEF=$(CURDIR)/$(call closure3_spef,$(1),SS) \
  CLOSURE_FAST_SPEF=$(CURDIR)/$(call closure3_spef,$(1),FF) \
  $(call closure3_orfs,$(1),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/common/closure3_pre.tcl \
    CLOSURE_GRT_PRE=$(CURDIR)/$(call closure2_grt_pre,$(1)) \
    RUN_SCRIPT=$(CURDIR)/flow/common/closure.tcl RUN_LOG_NAME_STEM=5_closure run) && \
  RELEASE_ODB=$(CURDIR)/$(call closure3_results,$(1))/5_route.odb \
  openroad -exit -no_init -log build/$(1)/logs/asap7/$(1)/$(CLOSURE3_VARIANT)/5_release.log \
    flow/common/closure_release.tcl > /dev/null

# Run $(4) for level $(1) unless the result $(2) of the third round has beside
# it the hash of its inputs $(3). Dates don't count.
closure3_stage = \
  result=$(call closure3_results,$(1))/$(2); \
  hash=$$( { openroad -version; echo "$(PARTITION_DONT_USE) $(closure3_cores)"; cat $(3); } | sha256sum | cut -c1-64 ); \
  if [ -f $$result.odb ] && [ "$$hash" = "$$(cat $$result.hash 2>/dev/null)" ]; then \
    echo "$(1): closure round 3 $(2) is up to date"; \
  else \
    echo "$(1): closure round 3 $(2) starts"; \
    rm -f $$result.hash $$result.odb; \
    $(4) || exit 1; \
    [ -f $$result.odb ] || { echo "$(1): closure round 3 wrote no $$result.odb" >&2; exit 1; }; \
    echo $$hash > $$result.hash; \
  fi

# Extract the second round's layout with the sign-off command, unless its
# parasitics have beside them the hash of that layout's final stage
closure3_parasitics = \
  out=build/signoff/$(1)_closure_2; \
  hash=$$( { signoff --version; cat $(call closure2_results,$(1))/6_final.hash; } | sha256sum | cut -c1-64 ); \
  if [ -f $(call closure3_spef,$(1),SS) ] && [ -f $(call closure3_spef,$(1),FF) ] && \
     [ "$$hash" = "$$(cat $$out.hash 2>/dev/null)" ]; then \
    echo "$(1): second closure round's parasitics are up to date"; \
  else \
    echo "$(1): second closure round's parasitics start"; \
    rm -f $$out.hash; \
    signoff run signoff/$(1).toml --only parasitics -D layout=closure_2 --out $$out > $$out.log 2>&1 || \
      { tail -n 20 $$out.log >&2; exit 1; }; \
    for corner in SS FF; do \
      [ -f $$out/parasitics/$$corner.spef ] || { echo "$(1): no $$corner parasitics in $$out" >&2; exit 1; }; \
    done; \
    echo $$hash > $$out.hash; \
  fi

PARTITION_CLOSURE3 := $(addprefix closure3-,$(CLOSURE3_LEVELS))
.PHONY: $(PARTITION_CLOSURE3)

# Buffer, route, release, then the flow's final report, parasitics, netlist and GDS
$(PARTITION_CLOSURE3): closure3-%: closure2-%
	@mkdir -p build/$*/logs/asap7/$*/$(CLOSURE3_VARIANT)
	@$(call closure3_parasitics,$*)
	@$(call closure3_stage,$*,5_route,$(call closure3_route_inputs,$*),$(call closure3_route,$*))
	@$(call closure3_stage,$*,6_final,$(call closure3_final_inputs,$*),$(call closure3_orfs,$*,do-finish) && $(call closure3_orfs,$*,do-gds))
