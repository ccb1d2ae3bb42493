# Lookup partition sources under a root folder
rsd_lookup_sources = $(sort $(wildcard $(1)/rtl/rsd_lookup*.sv)) $(1)/rtl/rsd_sram_256x64.sv $(1)/rtl/rsd_clock_gate.sv
