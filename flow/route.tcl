source [file dirname [info script]]/setup.tcl

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Cells stand in the spine above the descriptor macro and in the openings of CELL_OPENINGS. The channels,
# bands and the south end of the spine hold no more than a few buffers, so there the lower layers keep back
# only ROUTE_CHANNEL_ADJUST for pin access. Each layer is held back by its channel share everywhere, and the
# cell areas lose the rest of their own share on top.
proc route_globally {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spine_west [$core xMin]
  set spine_east [$core xMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)_slice} [$inst getName] -> bank]} {
      if {$bank == 0} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
      } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      set descriptor $box
    }
  }
  set spine [list $spine_west [expr {[$descriptor yMax] + [$block micronsToDbu $::env(DESCRIPTOR_CLEARANCE)]}] \
    $spine_east [$core yMax]]
  set cells [concat [list [lmap value $spine {$block dbuToMicrons $value}]] $::env(CELL_OPENINGS)]

  foreach layer {met1 met2 met3 met4} {
    set share $::env(ROUTE_ADJUST_[string toupper $layer])
    set open [dict get [dict merge [list $layer $share] $::env(ROUTE_CHANNEL_ADJUST)] $layer]
    set_global_routing_layer_adjustment $layer $open
    if {$share > $open} {
      foreach area $cells {
        set_global_routing_region_adjustment $area -layer $layer -adjustment [expr {1 - (1 - $share) / (1 - $open)}]
      }
    }
  }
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
