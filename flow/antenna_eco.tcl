source [file dirname [info script]]/setup.tcl
source $::env(NET_LAYERS_SCRIPT)

set block [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

set input [open $::env(ANTENNA_NETS)]
set nets [split [string trim [read $input]] \n]
close $input
if {![llength $nets]} {
  puts "antenna: no net to route again"
  save_stage
  exit
}

# Each net that fails the open router's check is routed again on met1 and met2, where no wire reaches
# a macro pin's own layer. Its macro pins, on met3, are then reached by a via stack at the pin.
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna: no net $name"
  }
  hold_net_layers $name met1-met2
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # a load pin taken off and put back marks the net for the incremental route
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  puts "antenna: $name routed again on met1 and met2"
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

drt::check_drc -output_file $reports/${stage}_drc_check.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas -report_file $reports/${stage}_antenna.txt]
puts "antenna: detailed route leaves $violations violations and $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "antenna: the reroute leaves $violations violations and $antennas antenna violations"
}

save_stage
