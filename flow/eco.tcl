source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antenna.tcl

# a tie cell or and2_0 beside some cells breaks the kit's npc.2 rule
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# the clock nets route first, by a command of the router's own (tools/)
if {[info exists ::env(ROUTE_PRIORITY_SCRIPT)] && $::env(ROUTE_PRIORITY_SCRIPT) ne ""} {
  source $::env(ROUTE_PRIORITY_SCRIPT)
}
if {[info exists ::env(NET_LENGTH_SCRIPT)] && $::env(NET_LENGTH_SCRIPT) ne ""} {
  source $::env(NET_LENGTH_SCRIPT)
}

set block [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set changes [open $reports/${stage}_changes.txt w]

proc note {text} {
  puts "eco: $text"
  puts $::changes $text
}

proc fail {text} {
  close $::changes
  error "eco: $text"
}

# parasitics
set parasitics [file rootname $::env(STAGE_OUTPUT)]_spef
file mkdir $parasitics
set rc_rules $::env(ECO_RC_RULES)
set scenes [dict create]
proc extract {} {
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::rc_rules.$rules.calibre
    write_spef $::parasitics/$corner.spef
  }
  dict for {scene place} $::scenes {
    read_spef -corner $scene $::parasitics/[lindex $place 1].spef
  }
}
extract

# Each mode gets a scene at each corner and its sign-off constraints, read after the parasitics as at
# sign-off. The first mode takes over the scenes of the setup and drops the flow constraints. With two
# corners loaded, the register that port delays count from is chosen over both, so port paths can read
# a few ps off a session with one corner.
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach name $::env(SRAM_NAMES) {
  foreach corner {slow fast} {
    dict lappend libraries $corner $::env(VIEWS_DIR)/${name}_TT_1p8V_25C.lib
  }
}
set modes {func shift capture}
foreach mode $modes {
  set_mode $mode
  foreach corner {slow fast} {
    if {$mode eq [lindex $modes 0]} {
      set scene $corner
    } else {
      set scene ${mode}_$corner
      define_scene $scene -mode $mode -liberty [dict get $libraries $corner]
    }
    read_spef -corner $scene $parasitics/$corner.spef
    dict set scenes $scene [list $mode $corner]
  }
  read_sdc [file dirname $::env(FLOW_SDC)]/$mode.sdc
  set_propagated_clock [all_clocks]

  # The sign-off's extraction gave 0.08 ns more slew than this stage's on a long net into a macro pin, so
  # slew is held to a limit below the sign-off's.
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}

# worst setup and hold slack and the slew and load violators of each scene
proc measure {} {
  set figures [dict create]
  dict for {scene place} $::scenes {
    with_output_to_variable slews {report_check_types -scenes $scene -max_slew -violators}
    with_output_to_variable loads {report_check_types -scenes $scene -max_capacitance -violators}
    dict set figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
      [regexp -all {\(VIOLATED\)} $slews] [regexp -all {\(VIOLATED\)} $loads]]
  }
  return $figures
}

proc worst {figures} {
  set setup 1e30
  set hold 1e30
  set electrical 0
  dict for {scene values} $figures {
    lassign $values scene_setup scene_hold slews loads
    set setup [expr {min($setup, $scene_setup)}]
    set hold [expr {min($hold, $scene_hold)}]
    incr electrical [expr {$slews + $loads}]
  }
  return [list $setup $hold $electrical]
}

# The sign-off's extraction differs from this stage's by a few tens of ps, so slack under the stage's
# margins counts as failing.
proc failing {figures} {
  lassign [worst $figures] setup hold electrical
  expr {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $electrical > 0}
}

proc report_figures {label figures} {
  dict for {scene values} $figures {
    lassign $values setup hold slews loads
    note [format "%-6s %-7s %-4s setup %7.3f hold %7.3f slew violators %d cap violators %d" $label \
      {*}[dict get $::scenes $scene] $setup $hold $slews $loads]
  }
}

set figures [measure]
report_figures before $figures

# the master and place of each cell, and each net's pins with the master and place of their cells
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# only new and resized cells move
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# every net whose pins changed or moved loses its wires
proc unroute_changed {pins} {
  set count 0
  dict for {name ends} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $ends} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted $name 1
      incr count
    }
  }
  return $count
}

# The incremental routes take none of the routing stage's layer adjustments. That stage's global route
# exceeds its adjusted capacity by design, so the overflow would come back wherever a changed net crosses
# those edges. Overflow is read from the congestion markers of each route, once those that the routing
# stage left are removed.
proc route_incrementally {name} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  if {[catch {global_route -end_incremental -congestion_report_file $::reports/${::stage}_$name.rpt} message]} {
    fail "global route $name failed: $message"
  }
  # An edge counts when its usage is over its capacity. The router also marks edges that are full, such
  # as one in the east gap with a capacity of 2 and a usage of 2 after the first round on the kept layout.
  set edges 0
  set overflow 0
  set full 0
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach marker [$category getAllMarkers] {
      if {![regexp {capacity:(\d+)\s+usage:(\d+)} [$marker getComment] -> capacity usage]} {
        fail "global route $name: unparsed congestion marker '[$marker getComment]'"
      }
      if {$usage > $capacity} {
        incr edges
        incr overflow [expr {$usage - $capacity}]
      } else {
        incr full
      }
    }
  }
  note "global route $name: overflow $overflow tracks on $edges gcell edges, $full edges full"
  if {$edges > 0} {
    fail "global route $name ends with an overflow of $overflow tracks on $edges gcell edges"
  }
}

# every rule that the router checks, over the whole layout
proc rule_violations {} {
  drt::check_drc -output_file $::reports/${::stage}_drc_check.rpt
  [[ord::get_db_block] findMarkerCategory DRC] getMarkerCount
}

# Each pin over its slew or load limit has the driver of its net sized up, to the first larger size of
# its kind that meets the limits at every scene, or the largest. The placement stage's repair inserted
# and resized cells around the nets that it mended here, and left two pins above the sign-off's 1.5 ns.
proc violators {} {
  set pins [dict create]
  dict for {scene place} $::scenes {
    foreach check {-max_slew -max_capacitance} {
      with_output_to_variable text {report_check_types -scenes $scene $check -violators}
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
          dict set pins $pin 1
        }
      }
    }
  }
  return [dict keys $pins]
}

proc electrical_count {} {
  lassign [worst [measure]] setup hold electrical
  return $electrical
}

proc size_up_drivers {} {
  set block [ord::get_db_block]
  set sized 0
  set drivers [dict create]
  foreach name [violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
      continue
    }
    set larger {}
    foreach lib_cell [get_lib_cells */${base}*] {
      set cell [get_name $lib_cell]
      if {[regexp "^[string map {. \\.} $base](\\d+)\$" $cell -> other] && $other > $size
          && [[ord::get_db] findMaster $cell] ne "NULL"} {
        lappend larger [list $other $cell]
      }
    }
    set larger [lsort -unique -integer -index 0 $larger]
    if {![llength $larger]} {
      continue
    }
    # a driver kept from the placement's repairs, such as the buffer of a net into a macro pin, is sized
    # up too and stays kept
    set kept_driver [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set before [electrical_count]
    set kept $master
    foreach entry $larger {
      set cell [lindex $entry 1]
      replace_cell [get_cells $name] $cell
      set kept $cell
      if {[electrical_count] < $before} {
        break
      }
    }
    if {[electrical_count] >= $before} {
      replace_cell [get_cells $name] $master
    } else {
      incr sized
    }
    $inst setDoNotTouch $kept_driver
  }
  return $sized
}

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]

# spare cells stay free for metal-only changes
set spares {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend spares $inst
  }
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set rounds $::env(ECO_ROUNDS)
set original [cell_states]
set rerouted [dict create]
for {set round 1} {$round <= $rounds && [failing $figures]} {incr round} {
  set cells [cell_states]
  set pins [net_pins]

  # Sizing and buffering only, with no pin swaps, copies, removed buffers or clock changes. Each repair
  # runs only where its own check falls short of its margin, because hold repair also pads ends that
  # meet hold narrowly.
  lassign [worst $figures] setup hold electrical
  global_route -start_incremental
  # The detailed router's antenna gates stay where it puts them, one 350 um from its net at placement
  # density 0.62, whose wire out to it took a din0 pin to 1.58 ns of slew at sign-off. Those on a net
  # over the slew or load limit move beside the net; moving every far gate overflowed the incremental
  # route on all three layouts.
  if {$electrical > 0} {
    set nets {}
    foreach name [violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
    set returned {}
    if {[llength $nets]} {
      set returned [return_antenna_gates [dict create] [lsort -unique $nets]]
    }
    foreach name $returned {
      dict unset cells $name
    }
    note "round $round: [llength $returned] antenna gates on [llength [lsort -unique $nets]] nets over the limits moved beside their net"
    # Those nets route again, held to their length where the router can be asked to. A load pin taken
    # off and put back marks a net whose pins did not move for the incremental route.
    if {[llength [info commands hold_net_length]]} {
      foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set length [hold_net_length $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
            break
          }
        }
        dict set ::rerouted $name 1
        note "round $round: $name held to [format %.0f $length] um and routed again"
      }
    }
  }
  if {$electrical > 0} {
    note "round $round: [size_up_drivers] drivers sized up"
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  legalize $cells
  note "round $round: [unroute_changed $pins] nets to route again"
  route_incrementally round$round

  detailed_route {*}$route_args
  set drc [rule_violations]
  set antennas [check_antennas -report_file $reports/${stage}_antenna.txt]
  note "round $round: detailed route leaves $drc violations and $antennas antenna violations"
  if {$drc > 0} {
    fail "detailed route leaves $drc violations, see $reports/${stage}_drc_check.rpt"
  }

  # rerouted long nets can break antenna rules again
  for {set pass 1} {$antennas > 0 && $pass <= 3} {incr pass} {
    set cells [cell_states]
    set pins [net_pins]
    global_route -start_incremental
    set before [instance_names]
    repair_antennas
    note "round $round: antenna repair $pass, [llength [return_antenna_gates $before]] antenna gates moved beside their net"
    legalize $cells
    note "round $round: antenna repair $pass, [unroute_changed $pins] nets to route again"
    route_incrementally round${round}_antenna$pass
    detailed_route {*}$route_args
    set drc [rule_violations]
    set antennas [check_antennas -report_file $reports/${stage}_antenna.txt]
    note "round $round: detailed route leaves $drc violations and $antennas antenna violations"
    if {$drc > 0} {
      fail "detailed route after antenna repair leaves $drc violations, see $reports/${stage}_drc_check.rpt"
    }
  }
  if {$antennas > 0} {
    fail "$antennas antenna violations remain, see $reports/${stage}_antenna.txt"
  }

  extract
  set figures [measure]
  report_figures round$round $figures
}

foreach inst $spares {
  $inst setDoNotTouch 0
}

# changes against the routed database
if {$round == 1} {
  note "every mode and corner is clean, nothing changed"
} else {
  set final [cell_states]
  dict for {name state} $final {
    set master [lindex $state 0]
    if {![dict exists $original $name]} {
      note "added $name $master"
    } elseif {[lindex [dict get $original $name] 0] ne $master} {
      note "resized $name [lindex [dict get $original $name] 0] -> $master"
    } elseif {[dict get $original $name] ne $state} {
      note "moved $name $master"
    }
  }
  dict for {name state} $original {
    if {![dict exists $final $name]} {
      note "removed $name [lindex $state 0]"
    }
  }
  foreach name [dict keys $rerouted] {
    puts $changes "rerouted $name"
  }
  note "[dict size $rerouted] nets rerouted, listed in $reports/${stage}_changes.txt"
  report_figures after $figures
}
# What the rounds left short of the stage's margins is judged against the sign-off's own limits: no
# negative slack and the 1.5 ns slew of the constraints.
if {[failing $figures]} {
  foreach mode $modes {
    set_mode $mode
    set_max_transition $::env(SIGNOFF_MAX_SLEW) [current_design]
  }
  set figures [measure]
  report_figures limits $figures
  lassign [worst $figures] setup hold electrical
  if {$setup < 0 || $hold < 0 || $electrical > 0} {
    fail "timing or limits still fail after [expr {$round - 1}] rounds"
  }
  note "short of the stage's margins after [expr {$round - 1}] rounds, within the sign-off's limits"
}
close $changes

report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
report_checks -path_delay max -group_path_count 5 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/${stage}_hold.txt

save_stage
