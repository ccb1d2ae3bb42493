# Wire parasitics and derates for every flow step

source $::env(PLATFORM_DIR)/setRC.tcl

# Restore the derates, which each step's written SDC leaves out. They must match
# the constraints' own: 5% on cells and nets, 10% on the typical-only macros.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
