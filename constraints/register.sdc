source /opt/signoff/sdc.tcl

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival $register_clock]
set_input_delay {*}$outside -max 20.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 20.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs
