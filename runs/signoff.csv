name,figure,value
chinaberry_fhi,bench_bounds_refusal_lag_cycles,1
chinaberry_fhi,bench_egress_beats_per_kcycle,1000
chinaberry_fhi,bench_max_latency_cycles,13
chinaberry_fhi,cell_area_um2,390638
chinaberry_fhi,core_area_um2,3.41793e+06
chinaberry_fhi,die_area_um2,3.45946e+06
chinaberry_fhi,excepted_endpoints,6904
chinaberry_fhi,exceptions,35
chinaberry_fhi,hold_slack_ns,0.14235
chinaberry_fhi,max_delays_ns,12.2
chinaberry_fhi,multicycles,0
chinaberry_fhi,period_ns,12.207
chinaberry_fhi,power_mw,92.3405
chinaberry_fhi,setup_slack_ns,0.659927
chinaberry_fhi,synth_cells,21713
chinaberry_fhi,timed_endpoints,67959
chinaberry_fhi,wire_length_um,2.09739e+06
chinaberry_fhi_eco,bench_bounds_refusal_lag_cycles,1
chinaberry_fhi_eco,bench_egress_beats_per_kcycle,1000
chinaberry_fhi_eco,bench_max_latency_cycles,13
chinaberry_fhi_eco,cell_area_um2,386844
chinaberry_fhi_eco,core_area_um2,3.41793e+06
chinaberry_fhi_eco,die_area_um2,3.45946e+06
chinaberry_fhi_eco,excepted_endpoints,6852
chinaberry_fhi_eco,exceptions,31
chinaberry_fhi_eco,hold_slack_ns,0.059735
chinaberry_fhi_eco,max_delays_ns,12.2
chinaberry_fhi_eco,multicycles,0
chinaberry_fhi_eco,period_ns,12.207
chinaberry_fhi_eco,power_mw,118.819
chinaberry_fhi_eco,setup_slack_ns,0.896565
chinaberry_fhi_eco,synth_cells,22863
chinaberry_fhi_eco,timed_endpoints,58062
chinaberry_fhi_eco,wire_length_um,2.01585e+06
