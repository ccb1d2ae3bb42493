# Sort bank constraints for the flow

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Input buffer
set buffer_inputs [get_ports {bank_in_valid bank_in_program[*] bank_in_entry[*]}]
set buffer_outputs [get_ports {bank_in_credit bank_in_ready}]
set_input_delay {*}$outside -max 764 $buffer_inputs
set_input_delay {*}$outside -min 0 $buffer_inputs
set_output_delay {*}$outside -max 764 $buffer_outputs
set_output_delay {*}$outside -min 0 $buffer_outputs

# Launch chain, a feed-through from the west neighbour's output within one cycle. The worst
# chain runs from bank 1's own beat through bank 3 and the top's OR into the launch FIFO, so the
# budgets give 450 ps to the own beat and 300 ps to the feed-through, and leave the rest for the
# channel wires, the OR and the FIFO's setup.
set chain_inputs [get_ports {chain_w_*}]
set chain_outputs [get_ports {chain_out_*}]
set_input_delay {*}$outside -max 150 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 726 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Wave request and take
set_input_delay {*}$outside -max 764 [get_ports take]
set_input_delay {*}$outside -min 0 [get_ports take]
set_output_delay {*}$outside -max 764 [get_ports {wave_request wave_ready_count[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wave_request wave_ready_count[*]}]

# Configuration and events
set_input_delay {*}$outside -max 764 [get_ports {bank_id[*] cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {bank_id[*] cfg_*}]
set_output_delay {*}$outside -max 764 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Test ports are timed at the functional clock, so that shift paths get hold repair
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 764 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 764 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en changes only between shift and capture, with the 10 ns test clock, so
# its setup is timed over eight core cycles (9.4 ns) and its hold at the first edge
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
