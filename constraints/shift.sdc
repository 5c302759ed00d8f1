set constraints [file dirname [info script]]

# test mode: the test clock muxes pass clk_scan to every tree
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan input, and the OCCs pass clk_scan
set_case_analysis 1 [get_ports scan_en]

source $constraints/clk_scan.sdc
source $constraints/clk_core.sdc
source $constraints/clk_eth.sdc

set occ_clock scan
source $constraints/clock_select.sdc

source $constraints/environment.sdc

source $constraints/scan.sdc
source $constraints/asynchronous.sdc

set bounded_inputs {rx_* tx_tready sym_time[*] reg_req reg_write reg_addr[*] reg_wdata[*]}
set bounded_outputs {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid tx_tuser[*] reg_ack reg_rdata[*]}
source $constraints/bounds.sdc
