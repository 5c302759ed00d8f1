set constraints [file dirname [info script]]

source $constraints/clk_core.sdc
source $constraints/clk_eth.sdc
source $constraints/clk_reg.sdc
source $constraints/clk_scan.sdc

# test_mode and scan_en stay free here, so both the functional and the shift paths get repaired in one run.
# The OCCs and the register clock mux never pass clk_scan and a functional clock to the same register.
set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_eth clk_reg}

source $constraints/environment.sdc

source $constraints/line.sdc
source $constraints/egress.sdc
set register_clock clk_reg
source $constraints/register.sdc

set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

source $constraints/crossings.sdc
source $constraints/asynchronous.sdc

set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# test_mode is set before the clocks start and held through a test
set_max_delay 12.2 -from [get_ports test_mode]
# held static through a test
set_false_path -hold -from [get_ports test_mode]
