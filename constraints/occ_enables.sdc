# enables of the OCC clock selects
# Each select passes its fast clock on B1 while B2 is high and clk_scan on A1 while A2 is high, so an
# enable must not change while its clock is high. Each enable named in occ_enables is checked against the
# clock beside it: set up before the rising edge and held past the falling edge.
foreach occ {u_occ_core u_occ_eth} {
  set select_cell $occ.u_clock_select.u_gate
  if {![llength [get_cells -quiet $select_cell]]} {
    continue
  }
  foreach enable_pin $occ_enables {
    set clock_pin [dict get {A2 A1 B2 B1} $enable_pin]
    set_data_check -rise_from [get_pins $select_cell/$clock_pin] -to [get_pins $select_cell/$enable_pin] -setup 0
    set_data_check -fall_from [get_pins $select_cell/$clock_pin] -to [get_pins $select_cell/$enable_pin] -hold 0
  }

  # The timer takes a data check as zero-cycle: setup against the rising edge before the enable's launch
  # and hold against the falling edge a period before it. The fast enable is launched at the falling edge
  # (the enable latch opens) and scan_en after it, so setup is moved to the next rising edge and hold to
  # the launching falling edge itself. The OCC simulation checks every pulse whole at each phase.
  set enables [get_pins [lmap enable_pin $occ_enables {string cat $select_cell/$enable_pin}]]
  set_multicycle_path -setup 1 -to $enables
  set_multicycle_path -hold -1 -to $enables
}
