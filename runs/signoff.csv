name,figure,value
dcb_layer,bench_chain_latency_cycles,20
dcb_layer,bench_pixels_per_kcycle,1000
dcb_layer,cell_area_um2,349998
dcb_layer,core_area_um2,2.52666e+06
dcb_layer,die_area_um2,2.59391e+06
dcb_layer,excepted_endpoints,52
dcb_layer,exceptions,13
dcb_layer,hold_slack_ns,0.089145
dcb_layer,max_delays_ns,10
dcb_layer,period_ns,10
dcb_layer,power_mw,26.798
dcb_layer,setup_slack_ns,1.52939
dcb_layer,synth_cells,14004
dcb_layer,timed_endpoints,13800
dcb_layer,wire_length_um,1.42304e+06
dcb_layer_150,bench_chain_latency_cycles,20
dcb_layer_150,bench_pixels_per_kcycle,1000
dcb_layer_150,cell_area_um2,392498
dcb_layer_150,core_area_um2,2.55548e+06
dcb_layer_150,die_area_um2,2.62311e+06
dcb_layer_150,excepted_endpoints,445
dcb_layer_150,exceptions,21
dcb_layer_150,hold_slack_ns,0.082037
dcb_layer_150,max_delays_ns,6.667
dcb_layer_150,multicycles,3
dcb_layer_150,period_ns,6.667
dcb_layer_150,power_mw,38.8879
dcb_layer_150,setup_slack_ns,0.81653
dcb_layer_150,synth_cells,15268
dcb_layer_150,timed_endpoints,15029
dcb_layer_150,wire_length_um,1.49534e+06
dcb_layer_eco,bench_chain_latency_cycles,20
dcb_layer_eco,bench_pixels_per_kcycle,1000
dcb_layer_eco,cell_area_um2,349998
dcb_layer_eco,core_area_um2,2.52666e+06
dcb_layer_eco,die_area_um2,2.59391e+06
dcb_layer_eco,excepted_endpoints,52
dcb_layer_eco,exceptions,13
dcb_layer_eco,hold_slack_ns,0.089141
dcb_layer_eco,max_delays_ns,10
dcb_layer_eco,period_ns,10
dcb_layer_eco,power_mw,26.7983
dcb_layer_eco,setup_slack_ns,1.5294
dcb_layer_eco,synth_cells,14025
dcb_layer_eco,timed_endpoints,13800
dcb_layer_eco,wire_length_um,1.42423e+06
pekan_dcb,bench_chain_latency_cycles,20
pekan_dcb,bench_pixels_per_kcycle,1000
pekan_dcb,cell_area_um2,554751
pekan_dcb,core_area_um2,1.17366e+07
pekan_dcb,die_area_um2,1.19022e+07
pekan_dcb,excepted_endpoints,9150
pekan_dcb,exceptions,17
pekan_dcb,hold_slack_ns,0.12636
pekan_dcb,max_delays_ns,30
pekan_dcb,period_ns,10
pekan_dcb,power_mw,117.769
pekan_dcb,setup_slack_ns,1.53958
pekan_dcb,synth_cells,14417
pekan_dcb,timed_endpoints,27326
pekan_dcb,wire_length_um,1.75363e+06
pekan_dcb_150,bench_chain_latency_cycles,20
pekan_dcb_150,bench_pixels_per_kcycle,1000
pekan_dcb_150,cell_area_um2,622913
pekan_dcb_150,core_area_um2,1.1963e+07
pekan_dcb_150,die_area_um2,1.21305e+07
pekan_dcb_150,excepted_endpoints,9302
pekan_dcb_150,exceptions,18
pekan_dcb_150,hold_slack_ns,0.074095
pekan_dcb_150,max_delays_ns,26.667
pekan_dcb_150,period_ns,6.667
pekan_dcb_150,power_mw,173.485
pekan_dcb_150,setup_slack_ns,0.029706
pekan_dcb_150,synth_cells,16290
pekan_dcb_150,timed_endpoints,31146
pekan_dcb_150,wire_length_um,2.0321e+06
pekan_dcb_eco,bench_chain_latency_cycles,20
pekan_dcb_eco,bench_pixels_per_kcycle,1000
pekan_dcb_eco,cell_area_um2,554751
pekan_dcb_eco,core_area_um2,1.17366e+07
pekan_dcb_eco,die_area_um2,1.19022e+07
pekan_dcb_eco,excepted_endpoints,9150
pekan_dcb_eco,exceptions,17
pekan_dcb_eco,hold_slack_ns,0.12636
pekan_dcb_eco,max_delays_ns,30
pekan_dcb_eco,period_ns,10
pekan_dcb_eco,power_mw,117.77
pekan_dcb_eco,setup_slack_ns,1.53946
pekan_dcb_eco,synth_cells,14417
pekan_dcb_eco,timed_endpoints,27326
pekan_dcb_eco,wire_length_um,1.75363e+06
