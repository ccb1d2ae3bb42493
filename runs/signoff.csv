name,figure,value
rsd_bank,bench_launch_rays_per_cycle,3.309
rsd_bank,bench_steady_end_ns,6938.3
rsd_bank,bench_steady_start_ns,2170.3
rsd_bank,cell_area_um2,5867.37
rsd_bank,core_area_um2,24999
rsd_bank,die_area_um2,25341.7
rsd_bank,excepted_endpoints,0
rsd_bank,exceptions,4
rsd_bank,hold_slack_ns,0.006466
rsd_bank,period_ns,1.176
rsd_bank,power_mw,45.7321
rsd_bank,setup_slack_ns,0.01098
rsd_bank,synth_cells,32341
rsd_bank,timed_endpoints,34284
rsd_bank,wire_length_um,441323
