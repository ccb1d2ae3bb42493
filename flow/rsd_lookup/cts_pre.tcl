# Lookup clock tree, before the builder

# Cut the registers of a clock gate, and the loads of the gates' tree, into
# places of at most 40 um. A few registers between the lanes' two bands kept
# lane 1's slot registers in one place 63 um wide.
set ::clock_place_limit 40.0
set ::clock_split_master BUFx12_ASAP7_75t_SL

source $::env(COMMON_DIR)/cts_pre.tcl

# Use SLVT clock gates
strengthen_clock_gates ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_SL
