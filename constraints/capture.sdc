set constraints [file dirname [info script]]

# test mode: the OCCs give clock pulses, and the register tree runs on clk_scan
set_case_analysis 1 [get_ports test_mode]
# capture: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source $constraints/clk_core.sdc
source $constraints/clk_eth.sdc
source $constraints/clk_scan.sdc

set occ_clock pulse
source $constraints/clock_select.sdc
# the scan select is a constant here, the fast enable is not
set occ_enables {B2}
source $constraints/occ_enables.sdc

source $constraints/environment.sdc

source $constraints/line.sdc
source $constraints/egress.sdc

set register_clock clk_scan
source $constraints/crossings.sdc
source $constraints/asynchronous.sdc

# scan lockup latches
# With scan_en held low no scan input is selected, so the paths out of the lockup latches carry nothing.
# They cross between clock trees, so they keep the bound of a crossing. The latches exist from scan
# stitching on.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_max_delay 12.2 -ignore_clock_latency -through $lockup_outputs
  # no hold relation between the trees that a lockup latch joins
  set_false_path -hold -through $lockup_outputs
}

set bounded_inputs {scan_in[*] reg_req reg_write reg_addr[*] reg_wdata[*]}
set bounded_outputs {scan_out[*] reg_ack reg_rdata[*]}
source $constraints/bounds.sdc
