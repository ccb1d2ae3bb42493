# Exuma-RSD build

NUM_CORES ?= 4
export NUM_CORES

LEVELS := rsd_bank rsd_lookup exuma_rsd

.PHONY: all bench ci model four-state spacing-case clean signoff handoff

all: final-exuma_rsd

include flow/partitions.mk
include flow/top.mk
include flow/scan.mk
include flow/area.mk
include flow/hierarchy.mk
include flow/closure.mk
include flow/closure2.mk
include flow/closure3.mk
include flow/eco.mk

# Run the testbench and the source checks of every level
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

# Measure the sustained workload on the reference model
model:
	python3 model/rsd_model.py --workload sustained --cycles 20000 --seed 1

# Check that no control output is unknown after reset, in a four-state simulation
four-state:
	scripts/four_state.sh

# Hold the project's spacing deck to the breaches and legal layouts drawn in its test case
PYTHON_EXE ?= python3
spacing-case:
	$(PYTHON_EXE) tests/spacing_case.py build/spacing_case

# Hand-off views of both revisions: GDS, netlist, parasitics and the SDC of each mode at every
# level, and the partitions' LEF and Liberty at SS, TT and FF. The frozen revision's partitions
# are the layouts of their last closure round, on whose views its top is built. The ECO
# revision starts from them, and takes the lookup's as it is.
# Each level also has a target of its own (handoff-frozen-rsd_bank, handoff-eco-exuma_rsd and so
# on).
HANDOFF = build/handoff
HANDOFF_LEVELS := $(foreach revision,frozen eco,$(addprefix handoff-$(revision)-,$(LEVELS)))
.PHONY: $(HANDOFF_LEVELS)

handoff: $(HANDOFF_LEVELS)
	ls -l $(HANDOFF)/*/*

handoff-frozen-rsd_bank: abstract-rsd_bank
	@$(call handoff_level,frozen,rsd_bank,$(call final_results,rsd_bank),flow/constraints,$(TOP_VIEWS))

handoff-frozen-rsd_lookup: abstract-rsd_lookup
	@$(call handoff_level,frozen,rsd_lookup,$(call final_results,rsd_lookup),flow/constraints,$(TOP_VIEWS))

handoff-frozen-exuma_rsd: final-exuma_rsd
	@$(call handoff_level,frozen,exuma_rsd,$(TOP_RESULTS),flow/constraints,)

handoff-eco-rsd_bank: eco-abstract-rsd_bank
	@$(call handoff_level,eco,rsd_bank,$(call eco_results,rsd_bank),$(ECO_TREE)/flow/constraints,$(ECO_VIEWS))

handoff-eco-rsd_lookup: eco-abstract-rsd_lookup eco-tree
	@$(call handoff_level,eco,rsd_lookup,$(patsubst %/,%,$(dir $(ECO_LOOKUP))),$(ECO_TREE)/flow/constraints,$(ECO_VIEWS))

handoff-eco-exuma_rsd: eco-exuma_rsd
	@$(call handoff_level,eco,exuma_rsd,$(call eco_results,exuma_rsd),$(ECO_TREE)/flow/constraints,)

# Build every level to GDS and run the signoff command and the project's own checks
signoff:
	scripts/signoff.sh

# Checks that every landing must pass
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
