source [file dirname [info script]]/setup.tcl

# a tie cell beside some cells breaks the kit's npc.2 rule
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

if {$::env(PLACE_STEP) eq "global"} {
  global_placement -density $::env(PLACE_DENSITY)
} else {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose

  set reports [file dirname $::env(STAGE_OUTPUT)]/reports
  file mkdir $reports
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 > $reports/place_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
}

save_stage
