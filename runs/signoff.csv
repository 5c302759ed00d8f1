name,figure,value
chinaberry_fhi,bench_egress_beats_per_kcycle,1000
chinaberry_fhi,bench_max_latency_cycles,13
chinaberry_fhi,cell_area_um2,391055
chinaberry_fhi,core_area_um2,4.1035e+06
chinaberry_fhi,die_area_um2,4.14915e+06
chinaberry_fhi,excepted_endpoints,6678
chinaberry_fhi,exceptions,26
chinaberry_fhi,hold_slack_ns,0.103655
chinaberry_fhi,max_delays_ns,12.2
chinaberry_fhi,period_ns,12.207
chinaberry_fhi,power_mw,119.01
chinaberry_fhi,setup_slack_ns,0.641654
chinaberry_fhi,synth_cells,21948
chinaberry_fhi,timed_endpoints,54536
chinaberry_fhi,wire_length_um,2.3082e+06
