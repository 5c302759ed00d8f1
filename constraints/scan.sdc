source /opt/signoff/sdc.tcl

# the tester drives the chains from 1 ns to 10 ns after the clock edge, and samples them 10 ns before the next
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The tester changes scan_en only while clk_scan is low, at most 10 ns after its fall, so its delay counts
# from the falling edge. It reaches every scan flop's scan enable and the test enable of every clock gate.
set_input_delay {*}$outside -clock_fall -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports scan_en]
