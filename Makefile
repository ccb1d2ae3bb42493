# Exuma-RSD build

NUM_CORES ?= 4
export NUM_CORES

LEVELS := rsd_bank rsd_lookup exuma_rsd

.PHONY: all bench ci model four-state clean

all: place-rsd_bank place-rsd_lookup place-exuma_rsd

include flow/partitions.mk
include flow/top.mk

# Run the testbench and the source checks of every level
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

# Measure the sustained workload on the reference model
model:
	python3 model/rsd_model.py --workload sustained --cycles 20000 --seed 1

# Check that no control output is unknown after reset, in a four-state simulation
four-state:
	scripts/four_state.sh

# Checks that every landing must pass
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
