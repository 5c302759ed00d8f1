source [file dirname [info script]]/setup.tcl

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

proc route_globally {args} {
  set_global_routing_layer_adjustment met1 $::env(ROUTE_ADJUST_MET1)
  set_global_routing_layer_adjustment met2 $::env(ROUTE_ADJUST_MET2)
  set_global_routing_layer_adjustment met3 $::env(ROUTE_ADJUST_MET3)
  set_global_routing_layer_adjustment met4 $::env(ROUTE_ADJUST_MET4)
  global_route -verbose {*}$args
}

switch $::env(ROUTE_STEP) {
  trial {
    route_globally -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
    estimate_parasitics -global_routing
  }
  global {
    # overflow is let through where the settings say so, and detailed routing judges it
    set allow [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
    route_globally {*}$allow -congestion_report_file $reports/${stage}_congestion.rpt

    # repair on the routes, rerouting only what moved
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental {*}$allow -congestion_report_file $reports/${stage}_congestion_repair.rpt

    # long nets into high gates get diodes before the wires are drawn
    repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)

    # The diodes load the nets that they protect, and some SRAM outputs and port buffers then went over
    # their capacitance limit at sign-off, so the drivers are repaired once more with a margin.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
    detailed_placement
    global_route -end_incremental {*}$allow -congestion_report_file $reports/${stage}_congestion_antenna.rpt
    check_placement -verbose
    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  }
  detail {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    check_antennas -report_file $reports/${stage}_antenna.txt
  }
  fill {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
  }
}

if {$::env(ROUTE_STEP) in {trial global}} {
  report_design_area
  report_clock_slacks
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 > $reports/${stage}_hold.txt
}

save_stage
