Four-state reset check
======================

``make four-state`` compiles the RTL with Icarus Verilog, starts every register unknown, holds
``core_rst_n`` and ``fabric_rst_n`` low for 33 ns, and 100 core cycles after their release
checks each of ``hit_ready[3:0]``, ``fill_ready``, ``launch_valid``, ``ahb_hreadyout`` and
``ahb_hresp`` bit by bit. On the RTL it passes in about 2 s::

   four_state_tb: hit_ready=1111 fill_ready=1 launch_valid=0 ahb_hreadyout=1 ahb_hresp=0
   four_state_tb: unknown data bits, not checked: launch_header 64, launch_data 512, ahb_hrdata 0
   four_state_tb: 0 unknown control bits
   four_state: PASS

On a scratch copy of ``rsd_lookup_lane.sv`` whose ``hit_ready`` register had no reset (the file
list argument of the script), it failed with exit status 1::

   four_state: FAIL unknown after reset: hit_ready[0] hit_ready[1] hit_ready[2] hit_ready[3]

The launch data and header are unknown while ``launch_valid`` is low, which the interface allows.
``scan_out`` is not checked. The run on the final netlist waits for routing.
