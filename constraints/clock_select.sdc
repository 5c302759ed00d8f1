# clock select cells of the OCCs
# Case analysis turns the deselected clock input of each clock select off for arrivals only, and the timer
# still traces its clock network through it. Every register behind an OCC would then count the fast clock
# and clk_scan in shift and capture, so the input that the mode deselects is disabled as well: clk_scan
# (A1) in func and capture, the fast clock (B1) in shift.
# The enables (A2 and B2) are no clock paths. The fast enable leaves the enable latch, which the raw clock
# opens, and the timer would carry the latch's arrival through the select into the whole tree as a
# second, later arrival of the clock. Each enable changes only while its clock is low, by the latch or by
# the tester's rule for scan_en, so both arcs to the output are disabled, and occ_enables.sdc checks each
# enable against its clock at the select's pins.
set deselected [dict get {fast A1 pulse A1 scan B1} $occ_clock]
foreach occ {u_occ_core u_occ_eth} {
  set select_cell [get_cells -quiet $occ.u_clock_select.u_gate]
  if {![llength $select_cell]} {
    error "$occ has no clock select cell"
  }
  set_disable_timing -from $deselected -to X $select_cell
  set_disable_timing -from A2 -to X $select_cell
  set_disable_timing -from B2 -to X $select_cell
}
