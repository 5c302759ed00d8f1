name,figure,value
chinaberry_fhi,bench_egress_beats_per_kcycle,1000
chinaberry_fhi,bench_max_latency_cycles,13
chinaberry_fhi,cell_area_um2,380532
chinaberry_fhi,core_area_um2,3.41793e+06
chinaberry_fhi,die_area_um2,3.45946e+06
chinaberry_fhi,excepted_endpoints,6808
chinaberry_fhi,exceptions,29
chinaberry_fhi,hold_slack_ns,0.097123
chinaberry_fhi,max_delays_ns,12.2
chinaberry_fhi,period_ns,12.207
chinaberry_fhi,power_mw,117.788
chinaberry_fhi,setup_slack_ns,0.727024
chinaberry_fhi,synth_cells,21946
chinaberry_fhi,timed_endpoints,58003
chinaberry_fhi,wire_length_um,2.05122e+06
