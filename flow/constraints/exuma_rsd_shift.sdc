# Exuma-RSD top constraints, scan shift mode

# Clocks, both at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls at their shift values
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Apply 10% to the SRAMs, which have a typical view only. They sit inside the partitions,
# so this takes effect when the partitions' netlists are timed flat with the top.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Every port gets 30% of the shift cycle outside, against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Core ports, chains 0 to 22 among them
set core_inputs [get_ports {hit_valid[*] hit_data[*] launch_ready fill_valid fill_addr[*] fill_data[*] \
  scan_en test_mode core_rst_n}]
set core_outputs [get_ports {hit_ready[*] launch_valid launch_header[*] launch_data[*] fill_ready}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports, chain 23 among them
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] \
  ahb_hready scan_in[23] fabric_rst_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[23]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Resets
set resets [get_ports {core_rst_n fabric_rst_n}]

# Bound each asynchronous reset through its test-mode bypass by one shift cycle. With 30% of
# the cycle outside at each end, a core cycle's bound left the path to ahb_hresp 5.6 ns short.
set_max_delay 10000 -ignore_clock_latency -from $resets
# Leave out their hold check, because a reset is asserted at any time
set_false_path -hold -from $resets

# Register bridge. The request toggle and the fabric reset reach core_clk through two-stage
# synchronizers, and the acknowledge and the core reset reach fabric_clk the same way. The request
# (index, write flag, data) and the read data are held while their toggle crosses, and are read
# only after it. Each crossing is named by the net into its synchronizer or out of its held
# register, since the scan swap rebuilds every flop but keeps the nets. The flops' data inputs
# stay timed during shift, so the functional crossings keep their bound here too.
set to_core [get_nets -of_objects [get_pins {u_regs.u_request_sync.first_stage*/D u_regs.u_fabric_reset_sync.first_stage*/D}]]
set to_fabric [get_nets -of_objects [get_pins {u_ahb.u_acknowledge_sync.first_stage*/D u_ahb.u_core_reset_sync.first_stage*/D}]]
set held_request [get_cells {u_ahb.request_index* u_ahb.request_write* u_ahb.request_data*}]
set held_read [get_cells {u_regs.read_data*}]
set to_core [concat $to_core [get_nets -of_objects [get_pins -of_objects $held_request -filter "direction == output"]]]
set to_fabric [concat $to_fabric [get_nets -of_objects [get_pins -of_objects $held_read -filter "direction == output"]]]

# Bound the crossings to core_clk to one core cycle, without clock latency
set_max_delay 1176 -ignore_clock_latency -through $to_core -to [get_clocks core_clk]
# Leave out their hold check, since the clocks are asynchronous
set_false_path -hold -through $to_core -to [get_clocks core_clk]
# Bound the crossings to fabric_clk to one core cycle, without clock latency
set_max_delay 1176 -ignore_clock_latency -through $to_fabric -to [get_clocks fabric_clk]
# Leave out their hold check, since the clocks are asynchronous
set_false_path -hold -through $to_fabric -to [get_clocks fabric_clk]
