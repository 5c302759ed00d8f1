source [file dirname [info script]]/setup.tcl

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
source [file dirname [info script]]/rows.tcl
source [file dirname [info script]]/antenna.tcl

# the clock nets route first, by a command of the router's own (tools/)
if {[info exists ::env(ROUTE_PRIORITY_SCRIPT)] && $::env(ROUTE_PRIORITY_SCRIPT) ne ""} {
  source $::env(ROUTE_PRIORITY_SCRIPT)
}

# Cells stand in the spine above the descriptor macro and in the openings of CELL_OPENINGS and
# ROW_OPENINGS. The channels, bands, the macros' halos and the south end of the spine hold none, so there
# the lower layers keep back only ROUTE_CHANNEL_ADJUST for pin access. Each layer is held back by its
# channel share everywhere, and the spine loses the rest of its cells' share on top. An opening loses that
# rest in proportion to its cell density against the placement's target density, since most openings hold
# a few buffers beside macro pins and some are as full as the spine (specification, Routing).
proc route_globally {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spine_west [$core xMin]
  set spine_east [$core xMax]
  set halo [$block micronsToDbu $::env(MACRO_HALO)]
  set halos {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
    if {[regexp {u_bank(\d)_slice} [$inst getName] -> bank]} {
      if {$bank == 0} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
      } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
      }
    } else {
      set descriptor $box
    }
  }
  set spine [list $spine_west [expr {[$descriptor yMax] + [$block micronsToDbu $::env(DESCRIPTOR_CLEARANCE)]}] \
    $spine_east [$core yMax]]
  set areas {}
  foreach piece [subtract [list $spine] $halos] {
    lappend areas [list [lmap value $piece {$block dbuToMicrons $value}] 1.0]
  }

  # each opening's cell density over its rows
  foreach opening [concat $::env(CELL_OPENINGS) $::env(ROW_OPENINGS)] {
    lassign [lmap value $opening {$block micronsToDbu $value}] x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set row_area [expr {$row_area + double($width) * $height}]
      }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
      }
    }
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
    set weight [expr {min(1.0, $density / $::env(PLACE_DENSITY))}]
    lappend areas [list $opening $weight]
    puts [format "route: opening %s: cell density %.3f, %.0f%% of the cells' share held back" $opening $density \
      [expr {100 * $weight}]]
  }

  foreach layer {met1 met2 met3 met4} {
    set share $::env(ROUTE_ADJUST_[string toupper $layer])
    set open [dict get [dict merge [list $layer $share] $::env(ROUTE_CHANNEL_ADJUST)] $layer]
    set_global_routing_layer_adjustment $layer $open
    if {$share > $open} {
      foreach area $areas {
        lassign $area box weight
        set held [expr {$open + ($share - $open) * $weight}]
        set_global_routing_region_adjustment $box -layer $layer -adjustment [expr {1 - (1 - $held) / (1 - $open)}]
      }
    }
  }
  global_route -verbose {*}$args
}

# overflow of the route just made, from its congestion markers
proc report_overflow {name} {
  set edges 0
  set overflow 0
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach marker [$category getAllMarkers] {
      incr edges
      if {[regexp {(\d+)\s*$} [$marker getComment] -> tracks]} {
        incr overflow $tracks
      }
    }
    odb::dbMarkerCategory_destroy $category
  }
  puts "route: $name route overflow $overflow tracks on $edges gcell edges"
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
    report_overflow first

    # repair on the routes, rerouting only what moved
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental {*}$allow -congestion_report_file $reports/${stage}_congestion_repair.rpt
    report_overflow repair

    # long nets into high gates get diodes before the wires are drawn
    set before [instance_names]
    repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    puts "route: [llength [return_antenna_gates $before]] antenna gates moved beside their net"

    # The diodes load the nets that they protect, and some SRAM outputs and port buffers then went over
    # their capacitance limit at sign-off, so the drivers are repaired once more with a margin.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
    detailed_placement
    global_route -end_incremental {*}$allow -congestion_report_file $reports/${stage}_congestion_antenna.rpt
    report_overflow electrical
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
    puts "route: [tap_free_ends [concat $::env(CELL_OPENINGS) $::env(ROW_OPENINGS)]] taps added at the bare ends of the openings' rows"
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
