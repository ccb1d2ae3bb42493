# Exuma-RSD top constraints, implementation flow

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Limits for the repair, below sign-off's 320 ps of slew. Buffered to 320 ps on placement
# estimates, the launch FIFO's load selects drove about 100 loads a buffer and read 430 ps routed
# in LAUNCH.
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Apply 10% to the SRAMs, which have a typical view only. They sit inside the partitions,
# so this takes effect when the partitions' netlists are timed flat with the top.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Hit ports
set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$core -max 530 $hit_inputs
set_input_delay {*}$core -min 0 $hit_inputs
set_output_delay {*}$core -max 530 [get_ports {hit_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {hit_ready[*]}]

# Launch port
set_input_delay {*}$core -max 590 [get_ports launch_ready]
set_input_delay {*}$core -min 0 [get_ports launch_ready]
set launch_outputs [get_ports {launch_valid launch_header[*] launch_data[*]}]
set_output_delay {*}$core -max 590 $launch_outputs
set_output_delay {*}$core -min 0 $launch_outputs

# Fill port
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -max 640 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 640 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# AHB-Lite port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains, 30% of the cycle outside. Chain 23 is on fabric_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 353 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 353 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 600 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max 600 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[23]}]

# Test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 $test_controls

# Bound scan_en and test_mode instead of timing them against either clock. This file leaves
# them free, so that shift paths behind the clock gates get hold repair. They reach both domains
# and change only between shift and capture, so the bound is the 70% of the 10 ns shift cycle
# left inside the block.
set_max_delay 7000 -ignore_clock_latency -from $test_controls
# Leave out their hold check, for the same reason
set_false_path -hold -from $test_controls

# Resets
set resets [get_ports {core_rst_n fabric_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]

# Bound each asynchronous reset into its synchronizer and its test-mode bypass
set_max_delay 1176 -ignore_clock_latency -from $resets
# Leave out their hold check, because a reset is asserted at any time
set_false_path -hold -from $resets

# Register bridge. The request toggle and the fabric reset reach core_clk through two-stage
# synchronizers, and the acknowledge and the core reset reach fabric_clk the same way. The request
# (index, write flag, data) and the read data are held while their toggle crosses, and are read
# only after it. Each crossing is named by the net into its synchronizer or out of its held
# register, since the scan swap rebuilds every flop but keeps the nets.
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
