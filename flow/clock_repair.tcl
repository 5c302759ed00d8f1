source [file dirname [info script]]/setup.tcl

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

# the constraints were read again behind the tree, with the clocks propagated, by the setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_slacks
report_worst_slack -min
report_clock_skew > $reports/clock_repair_skew.txt
report_checks -path_delay max -group_path_count 5 > $reports/clock_repair_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/clock_repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_repair_electrical.txt

save_stage
