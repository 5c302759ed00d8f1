source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]

set egress_outputs [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid tx_tuser[*]}]
set_output_delay {*}$outside -max 5.5 $egress_outputs
set_output_delay {*}$outside -min 0.0 $egress_outputs

set_input_delay {*}$outside -max 6.1 [get_ports tx_tready]
set_input_delay {*}$outside -min 0.0 [get_ports tx_tready]

set_input_delay {*}$outside -max 4.9 [get_ports {sym_time[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_time[*]}]
