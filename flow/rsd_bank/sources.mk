# Sort bank sources under a root folder
rsd_bank_sources = $(sort $(wildcard $(1)/rtl/rsd_bank*.sv)) $(1)/rtl/rsd_sram_256x128.sv $(1)/rtl/rsd_clock_gate.sv
