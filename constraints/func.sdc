set constraints [file dirname [info script]]

# functional mode: the scan muxes and the test clock muxes pass the functional path
set_case_analysis 0 [get_ports test_mode]
# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]

source $constraints/clk_core.sdc
source $constraints/clk_eth.sdc
source $constraints/clk_reg.sdc

set occ_clock fast
source $constraints/clock_select.sdc
# the scan select is a constant here, while the fast enable leaves a latch that the timer does not hold
set occ_enables {B2}
source $constraints/occ_enables.sdc

source $constraints/environment.sdc

source $constraints/line.sdc
source $constraints/egress.sdc
set register_clock clk_reg
source $constraints/register.sdc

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

set bounded_inputs {scan_in[*]}
set bounded_outputs {scan_out[*]}
source $constraints/bounds.sdc
