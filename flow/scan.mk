# Scan shift simulation

SCAN_LEVELS := rsd_lookup rsd_bank exuma_rsd
SCAN_TARGETS := $(addprefix scan-shift-,$(SCAN_LEVELS))

# SCAN_STAGE=3_place runs on the placed databases until the routed ones exist
export SCAN_STAGE SCAN_BUILD

.PHONY: scan-shift $(SCAN_TARGETS)

scan-shift: $(SCAN_TARGETS)

# Shift through every chain of a level's final netlist
$(SCAN_TARGETS): scan-shift-%:
	scripts/scan_shift.sh $*
