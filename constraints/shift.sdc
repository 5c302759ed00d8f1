set constraints [file dirname [info script]]

# test mode: the test clock muxes pass clk_scan to every tree
set_case_analysis 1 [get_ports test_mode]

source $constraints/clk_scan.sdc
source $constraints/clk_core.sdc
source $constraints/clk_eth.sdc

set occ_clock scan
source $constraints/clock_select.sdc

# OCCs in shift
# scan_en is timed from its port here (scan.sdc), so the OCCs' own pins that it reaches are held at their
# shift values instead: each clock select passes clk_scan. The scan select is checked against clk_scan in
# the flow's constraints, and the path into the synchronizer, a crossing into the raw fast clock, is cut.
foreach occ {u_occ_core u_occ_eth} {
  set_case_analysis 1 [get_pins $occ.u_clock_select.u_gate/A2]
  set_case_analysis 0 [get_pins $occ.u_clock_select.u_gate/B2]
  set_case_analysis 1 [get_pins $occ.u_scan_en_sync.sync_stage1*/D]
}

source $constraints/environment.sdc

source $constraints/scan.sdc
source $constraints/asynchronous.sdc

set bounded_inputs {rx_* tx_tready sym_time[*] reg_req reg_write reg_addr[*] reg_wdata[*]}
set bounded_outputs {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid tx_tuser[*] reg_ack reg_rdata[*]}
source $constraints/bounds.sdc
