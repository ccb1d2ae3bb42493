# Lookup partition constraints, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold the scan controls in their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates, 10% more on the macros, whose only view is typical
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Reset
set_input_delay {*}$outside -max 764 [get_ports core_rst]
set_input_delay {*}$outside -min 0 [get_ports core_rst]

# Hit ports, the top's budget plus 100 ps for its own wiring and buffers
set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$outside -max 630 $hit_inputs
set_input_delay {*}$outside -min 0 $hit_inputs
set_output_delay {*}$outside -max 630 [get_ports {hit_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hit_ready[*]}]

# Fill port, the top's budget plus 100 ps
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -max 740 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 740 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Lane buffers and grants, across the crossbar channel. The grant comes from the
# scheduler's register beside the lookup's ports at mid-height, so it takes 600 ps
# outside and leaves the rest for the wire to the lanes' bands and the slot select.
set lane_inputs [get_ports {grant_valid[*] grant_slot[*]}]
set lane_outputs [get_ports {slot_valid[*] slot_bank[*]}]
set_input_delay {*}$outside -max 600 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 764 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Feeds of the banks, across channel X: those of banks 0 and 1 into their banks,
# those of banks 2 and 3 along Hm to channel V, about 170 um at the top
set feeds [get_ports {bank0_* bank1_* bank2_* bank3_*}]
set_output_delay {*}$outside -max 764 $feeds
set_output_delay {*}$outside -min 0 $feeds

# Configuration and events
set_input_delay {*}$outside -max 764 [get_ports {cfg_table_base[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_table_base[*]}]
set_output_delay {*}$outside -max 764 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Scan ports at the functional clock, as in the flow
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 764 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 764 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
