set constraints [file dirname [info script]]

source $constraints/clk_core.sdc
source $constraints/clk_eth.sdc
source $constraints/clk_reg.sdc
source $constraints/clk_scan.sdc

# test_mode and scan_en stay free here, so both the functional and the shift paths get repaired in one run.
# The OCCs and the register clock mux never pass clk_scan and a functional clock to the same register.
set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_eth clk_reg}

# scan lockup latches
# A chain changes clock tree only at a lockup latch, and that path carries data in shift alone, where both
# trees run on clk_scan, which still times it. Launched by a functional clock it is cut here. The latches
# exist from scan stitching on.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -from [get_clocks {clk_core clk_eth clk_reg}] -through $lockup_outputs
}

source $constraints/environment.sdc

source $constraints/line.sdc
source $constraints/egress.sdc
set register_clock clk_reg
source $constraints/register.sdc

source $constraints/scan.sdc

source $constraints/crossings.sdc
source $constraints/asynchronous.sdc

# The OCCs' clock select enables are no clock paths (see clock_select.sdc); their changes reach the clock
# only while the clock they gate is low, which the enable checks time.
foreach occ {u_occ_core u_occ_eth} {
  set select_cell [get_cells -quiet $occ.u_clock_select.u_gate]
  if {[llength $select_cell]} {
    set_disable_timing -from A2 -to X $select_cell
    set_disable_timing -from B2 -to X $select_cell
  }
}

set occ_enables {B2 A2}
source $constraints/occ_enables.sdc

# test_mode is set before the clocks start and held through a test
set_max_delay 12.2 -from [get_ports test_mode]
# held static through a test
set_false_path -hold -from [get_ports test_mode]
