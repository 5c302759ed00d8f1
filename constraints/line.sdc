source /opt/signoff/sdc.tcl

set line_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tvalid}]
set outside [at_mean_arrival clk_eth]
set_input_delay {*}$outside -max 5.1 $line_inputs
set_input_delay {*}$outside -min 0.0 $line_inputs
