source [file dirname [info script]]/setup.tcl

# timing of a saved stage, by clock and by endpoint
set reports $::env(REPORT_DIR)
file mkdir $reports
if {[llength [[ord::get_db_block] getNets]] > 0 && [catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_slacks
foreach clock {clk_core clk_eth clk_reg} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 -fields {fanout cap slew} \
    -digits 3 > $reports/setup_$clock.txt
}
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end > $reports/hold_ends.txt
