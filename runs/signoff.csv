name,figure,value
exuma_rsd,bench_launch_rays_per_cycle,3.309
exuma_rsd,bench_steady_end_ns,6938.3
exuma_rsd,bench_steady_start_ns,2170.3
exuma_rsd,cell_area_um2,2899.9
exuma_rsd,core_area_um2,149430
exuma_rsd,die_area_um2,150271
exuma_rsd,die_aspect,1.25031
exuma_rsd,excepted_endpoints,2090
exuma_rsd,exceptions,20
exuma_rsd,hold_slack_ns,-0.001376
exuma_rsd,max_delays_ns,11.176
exuma_rsd,period_ns,1.176
exuma_rsd,power_mw,262.802
exuma_rsd,setup_slack_ns,-0.022054
exuma_rsd,synth_cells,13317
exuma_rsd,timed_endpoints,17188
exuma_rsd,wire_length_um,370801
exuma_rsd_eco,bench_launch_rays_per_cycle,3.309
exuma_rsd_eco,bench_steady_end_ns,6938.3
exuma_rsd_eco,bench_steady_start_ns,2170.3
exuma_rsd_eco,cell_area_um2,2908.93
exuma_rsd_eco,core_area_um2,149430
exuma_rsd_eco,die_area_um2,150271
exuma_rsd_eco,die_aspect,1.25031
exuma_rsd_eco,excepted_endpoints,2090
exuma_rsd_eco,exceptions,20
exuma_rsd_eco,hold_slack_ns,-0.000952
exuma_rsd_eco,max_delays_ns,11.176
exuma_rsd_eco,period_ns,1.176
exuma_rsd_eco,power_mw,262.791
exuma_rsd_eco,setup_slack_ns,-0.469726
exuma_rsd_eco,synth_cells,13273
exuma_rsd_eco,timed_endpoints,17224
exuma_rsd_eco,wire_length_um,374184
rsd_bank,bench_launch_rays_per_cycle,3.382
rsd_bank,bench_steady_end_ns,6938.3
rsd_bank,bench_steady_start_ns,2170.3
rsd_bank,cell_area_um2,5906.01
rsd_bank,core_area_um2,24318.7
rsd_bank,die_area_um2,24656.8
rsd_bank,excepted_endpoints,0
rsd_bank,exceptions,4
rsd_bank,hold_slack_ns,0.003294
rsd_bank,period_ns,1.176
rsd_bank,power_mw,46.4074
rsd_bank,setup_slack_ns,0.002163
rsd_bank,synth_cells,30951
rsd_bank,timed_endpoints,33842
rsd_bank,wire_length_um,381122
rsd_bank_eco,bench_launch_rays_per_cycle,3.309
rsd_bank_eco,bench_steady_end_ns,6938.3
rsd_bank_eco,bench_steady_start_ns,2170.3
rsd_bank_eco,cell_area_um2,5845.69
rsd_bank_eco,core_area_um2,24318.7
rsd_bank_eco,die_area_um2,24656.8
rsd_bank_eco,excepted_endpoints,0
rsd_bank_eco,exceptions,4
rsd_bank_eco,hold_slack_ns,0.004009
rsd_bank_eco,period_ns,1.176
rsd_bank_eco,power_mw,45.9554
rsd_bank_eco,setup_slack_ns,-0.00874
rsd_bank_eco,synth_cells,31366
rsd_bank_eco,timed_endpoints,33130
rsd_bank_eco,wire_length_um,385395
rsd_lookup,bench_launch_rays_per_cycle,3.309
rsd_lookup,bench_steady_end_ns,6938.3
rsd_lookup,bench_steady_start_ns,2170.3
rsd_lookup,cell_area_um2,6469.61
rsd_lookup,core_area_um2,25101.7
rsd_lookup,die_area_um2,25542.8
rsd_lookup,excepted_endpoints,0
rsd_lookup,exceptions,4
rsd_lookup,hold_slack_ns,0.004056
rsd_lookup,period_ns,1.176
rsd_lookup,power_mw,70.0712
rsd_lookup,setup_slack_ns,0.006933
rsd_lookup,synth_cells,33452
rsd_lookup,timed_endpoints,39892
rsd_lookup,wire_length_um,386180
