# Exuma-RSD build

NUM_CORES ?= 4
export NUM_CORES

LEVELS := rsd_bank rsd_lookup exuma_rsd

.PHONY: all bench ci model four-state clean signoff handoff

all: final-exuma_rsd

include flow/partitions.mk
include flow/top.mk
include flow/scan.mk
include flow/area.mk
include flow/hierarchy.mk
include flow/closure.mk

# Run the testbench and the source checks of every level
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

# Measure the sustained workload on the reference model
model:
	python3 model/rsd_model.py --workload sustained --cycles 20000 --seed 1

# Check that no control output is unknown after reset, in a four-state simulation
four-state:
	scripts/four_state.sh

# Hand-off views of every level: GDS, netlist, parasitics, constraints, and the partitions'
# abstracts and timing views
HANDOFF = build/handoff
handoff: final-exuma_rsd abstract-rsd_lookup abstract-rsd_bank
	for level in $(LEVELS); do \
	  results=build/$$level/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $(HANDOFF)/$$level/ && \
	  cp flow/constraints/$${level}_func.sdc flow/constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	for level in rsd_lookup rsd_bank; do \
	  cp build/abstract/$$level/$$level.lef build/abstract/$$level/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

# Build every level to GDS and run the signoff command and the project's own checks
signoff:
	scripts/signoff.sh

# Checks that every landing must pass
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
