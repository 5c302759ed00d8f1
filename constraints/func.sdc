set constraints [file dirname [info script]]

# functional mode: the scan muxes and the test clock muxes pass the functional path
set_case_analysis 0 [get_ports test_mode]
# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]

source $constraints/clk_core.sdc
source $constraints/clk_eth.sdc
source $constraints/clk_reg.sdc

source $constraints/environment.sdc

source $constraints/line.sdc
source $constraints/egress.sdc
set register_clock clk_reg
source $constraints/register.sdc

source $constraints/crossings.sdc
source $constraints/asynchronous.sdc

set bounded_inputs {scan_in[*]}
set bounded_outputs {scan_out[*]}
source $constraints/bounds.sdc
