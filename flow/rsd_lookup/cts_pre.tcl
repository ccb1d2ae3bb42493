# Lookup clock tree, before the builder

source $::env(COMMON_DIR)/cts_pre.tcl

# Use SLVT clock gates
strengthen_clock_gates ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_SL
