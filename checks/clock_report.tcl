source [file dirname [info script]]/read_layout.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tree_modes $::env(CLOCK_TREE_MODES)
set figures [open $::env(CHECK_FIGURES) w]

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

if {[file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts $figures "parasitics $mode $corner extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts $figures "parasitics $mode $corner estimated"
}

# behind a built tree the port delays count from the mean clock arrival, as in the flow and at sign-off
if {$::env(CHECK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# The clock-path transition limits are recorded as the SDC sets them, because the timer offers no query
# for them. The command still runs as before.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  sdc_set_max_transition {*}$args
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
puts $figures "clocks $mode $corner [lsort [lmap clock [all_clocks] {get_name $clock}]]"

set block [ord::get_db_block]

# Enable checks at the OCC clock selects: the worst setup and hold slack of the checks that end on each
# enable pin, and the clock they are taken against. Paths with no capturing clock there (a max_delay from
# test_mode) are no such check.
proc enable_slack {pin delay} {
  set worst {}
  foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 20 -endpoint_path_count 20] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_name $clock]]
    }
  }
  return $worst
}

foreach select $::env(CLOCK_SELECTS) {
  foreach enable_pin {A2 B2} {
    set pin [get_pins -quiet $select/$enable_pin]
    if {![llength $pin]} {
      puts $figures "fault $mode $corner - no pin $select/$enable_pin"
      continue
    }
    set setup [enable_slack $pin max]
    set hold [enable_slack $pin min]
    set clocks [lsort -unique [list [lindex $setup 1] [lindex $hold 1]]]
    set clocks [lsearch -all -inline -not -exact $clocks {}]
    puts $figures [format "enable %s %s %s %s %s %s %s" $mode $corner $select $enable_pin \
      [expr {[llength $clocks] ? [join $clocks ,] : "-"}] \
      [expr {[llength $setup] ? [format %.3f [lindex $setup 0]] : "-"}] \
      [expr {[llength $hold] ? [format %.3f [lindex $hold 0]] : "-"}]]
  }
}
if {$::env(CHECK_ENABLES_ONLY)} {
  close $figures
  exit
}

# how a clock input pin passes the clock on: invert, pass, or none for a sink or a data pin
proc clock_stage {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set input [[$iterm getMTerm] getName]
  if {[regexp {__(clk)?inv_|__clkinvlp_} $master] && $input eq "A"} {
    return invert
  }
  if {([regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master] && $input eq "A")
      || ([regexp {__mux2i?_} $master] && $input in {A0 A1})
      || ([regexp {__a22o_} $master] && $input in {A1 A2 B1 B2})
      || ([regexp {__s?dlclkp_} $master] && $input eq "CLK")} {
    return pass
  }
  return none
}

proc stage_outputs {inst} {
  set outputs {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend outputs $output
    }
  }
  return $outputs
}

# clock network below a net: each pin with the number of inversions from the start, through buffers,
# inverters, muxes and clock gates
proc clock_network {start_net} {
  set pins [dict create]
  set seen [dict create]
  set pending [list $start_net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      dict set pins $iterm $parity
      set stage [clock_stage $iterm]
      if {$stage eq "none"} {
        continue
      }
      set next [expr {$stage eq "invert" ? 1 - $parity : $parity}]
      foreach output [stage_outputs [$iterm getInst]] {
        dict set pins $output $next
        lappend pending [$output getNet] $next
      }
    }
  }
  return $pins
}

proc source_network {clock} {
  set pins [dict create]
  foreach source [get_property [get_clocks $clock] sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      error "$clock has its source on the inner pin [get_full_name $source]"
    }
    set pins [dict merge $pins [clock_network [$bterm getNet]]]
  }
  return $pins
}

# Below the OCC output: each trunk cell with the trunk cell above it (empty at the OCC), each clock input
# pin with the trunk cell above it, the stage input that drives its net and the last branch cell above
# that net, and the nets of the tree.
proc tree_places {root_net trunk_prefix branch_prefix} {
  set trunks [dict create]
  set places [dict create]
  set seen [dict create]
  set pending [list $root_net {} {} {}]
  while {[llength $pending]} {
    set pending [lassign $pending net trunk driver branch]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      dict set places $iterm [list $trunk $driver $branch]
      if {[clock_stage $iterm] eq "none"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set below $trunk
      set below_branch $branch
      if {[string match ${trunk_prefix}* $name]} {
        dict set trunks $name $trunk
        set below $name
      } elseif {[string match ${branch_prefix}* $name]} {
        set below_branch $name
      }
      foreach output [stage_outputs $inst] {
        lappend pending [$output getNet] $below $iterm $below_branch
      }
    }
  }
  return [list $trunks $places [dict keys $seen]]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

# arrival of the rising edge of the clock at a pin of its network, which is a fall behind an odd number
# of inverters
proc edge_arrival {network iterm clock} {
  set pin [sta::db_to_sta_pin $iterm]
  set clocks [clock_names $pin]
  if {$clocks ne [list $clock]} {
    error "[get_full_name $pin] carries [join $clocks {, }] in mode $::mode"
  }
  set edge [expr {[dict get $network $iterm] ? "fall" : "rise"}]
  return [get_property $pin arrival_max_$edge]
}

proc output_pin {block inst_name} {
  return [lindex [stage_outputs [$block findInst $inst_name]] 0]
}

# The sink's clock path from the port on, followed back through the clock network's own stage inputs, so
# that an enable into a clock select or gate is never taken for the clock. Each step holds the pin, its
# cell, the cells passed up to and including that pin, and the pin's arrival of the port's rising edge.
proc clock_path {iterm parity} {
  set chain {}
  set current $iterm
  while {1} {
    lappend chain $current
    set net [$current getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} {
        error "the clock path of [$iterm getName] has no driver at net [$net getName]"
      }
      lappend chain $port
      break
    }
    lappend chain $driver
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [clock_stage $input] ne "none" && [dict exists $::network $input]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      error "no clock input of [[$driver getInst] getName] lies in the clock network"
    }
    set current $next
  }
  set steps {}
  set cells 0
  set inverted 0
  foreach object [lreverse $chain] {
    if {[$object getTypeName] eq "dbBTerm"} {
      set step [get_ports [$object getName]]
      set inst ""
    } else {
      set step [sta::db_to_sta_pin $object]
      set inst [[$object getInst] getName]
      if {[$object isOutputSignal]} {
        incr cells
      } elseif {[clock_stage $object] eq "invert"} {
        set inverted [expr {!$inverted}]
      }
    }
    set edge [expr {$inverted ? "fall" : "rise"}]
    lappend steps [list [get_full_name $step] $inst $cells [get_property $step arrival_max_$edge]]
  }
  return $steps
}

# last step before index limit whose cell matches the pattern; -1 if none
proc last_step {steps pattern limit} {
  for {set index [expr {$limit - 1}]} {$index >= 0} {incr index -1} {
    if {[string match $pattern [lindex $steps $index 1]]} {
      return $index
    }
  }
  return -1
}

# Segment points of a sink: port, OCC output, tap output, branch driver output, input of the last stage
# and the sink. A point that the path does not pass is written as none.
proc segment_line {clock which sink_name iterm parity root} {
  set steps [clock_path $iterm $parity]
  set end [expr {[llength $steps] - 1}]
  set last [expr {$end - 2}]
  set occ [last_step $steps $root $last]
  set tap [last_step $steps ${clock}_trunk* $last]
  set branch [last_step $steps ${clock}_branch* $last]
  if {$tap <= $occ} {
    set tap -1
  }
  if {$branch <= max($tap, $occ)} {
    set branch -1
  }
  set names {}
  set arrivals {}
  set cells {}
  foreach index [list 0 $occ $tap $branch $last $end] {
    if {$index < 0} {
      lappend names none
      lappend arrivals -
      lappend cells -
    } else {
      lassign [lindex $steps $index] name inst count arrival
      lappend names $name
      lappend arrivals [format %.3f $arrival]
      lappend cells $count
    }
  }
  return [join [list segments $::mode $::corner $clock $which $sink_name {*}[lrange $names 2 4] \
    {*}$arrivals {*}[lrange $cells 1 end]]]
}

# routed length of a wire in um, along the centre lines of its segments
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0])
          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return [[ord::get_db_block] dbuToMicrons $length]
}

# A net of the tree with its driver, loads, routed length and planned length, which is the half perimeter
# of its pins' lower left corners as the router's hold on clock nets takes it. An unrouted net is
# written with a routed length of -.
proc net_line {clock net} {
  set driver -
  set loads 0
  set corners {}
  foreach iterm [$net getITerms] {
    lappend corners [$iterm getBBox]
    if {[$iterm isOutputSignal]} {
      set driver [get_full_name [sta::db_to_sta_pin $iterm]]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    lappend corners [$bterm getBBox]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    } else {
      incr loads
    }
  }
  set planned 0.0
  if {[llength $corners] >= 2} {
    set xs [lmap box $corners {$box xMin}]
    set ys [lmap box $corners {$box yMin}]
    set planned [[ord::get_db_block] dbuToMicrons [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  set wire [$net getWire]
  set routed -
  if {$wire ne "NULL"} {
    set routed [format %.3f [wire_length $wire]]
  }
  return [format "net %s %s %s %s %s %d %s %.3f" $::mode $::corner $clock [string map {\\ {}} [$net getName]] \
    $driver $loads $routed $planned]
}

# high and low phase at a pin, from its arrivals of both edges against the source waveform
proc phases {pin period} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($fall - $rise) > 1e6} {
    error "[get_full_name $pin] has no arrival of both edges"
  }
  set high [expr {fmod($fall - $rise, $period)}]
  if {$high < 0} {
    set high [expr {$high + $period}]
  }
  return [list $high [expr {$period - $high}]]
}

# index of the brace that closes the Liberty group opened at index open
proc group_end {text open} {
  set depth 0
  set index $open
  while {1} {
    set next_open [string first "\{" $text $index]
    set next_close [string first "\}" $text $index]
    if {$next_close < 0} {
      return [string length $text]
    }
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set index [expr {$next_open + 1}]
    } else {
      incr depth -1
      set index [expr {$next_close + 1}]
      if {$depth == 0} {
        return $next_close
      }
    }
  }
}

# max_transition of a cell pin in the Liberty files, else the default of the library that holds the cell
proc liberty_limit {master port} {
  if {[info exists ::liberty_limits($master/$port)]} {
    return $::liberty_limits($master/$port)
  }
  foreach library $::env(CHECK_LIBS) {
    if {![info exists ::liberty_text($library)]} {
      set channel [open $library]
      set ::liberty_text($library) [read $channel]
      close $channel
    }
    set text $::liberty_text($library)
    if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell]} {
      continue
    }
    set cell_open [string first "\{" $text [lindex $cell 1]]
    set cell_end [group_end $text $cell_open]
    set limit ""
    if {[regexp -indices -start $cell_open "\\spin\\s*\\(\\s*\"?$port\"?\\s*\\)" $text group]
        && [lindex $group 0] < $cell_end} {
      set pin_open [string first "\{" $text [lindex $group 1]]
      set pin_text [string range $text $pin_open [group_end $text $pin_open]]
      regexp {\smax_transition\s*:\s*([0-9.eE+-]+)} $pin_text -> limit
    }
    if {$limit eq "" && ![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
      error "no max_transition for $master/$port in $library"
    }
    set ::liberty_limits($master/$port) $limit
    return $limit
  }
  error "no Liberty cell $master"
}

# worst hold slack from each port group's inputs, with the derates of the constraints as at sign-off
set port_holds [dict create]
if {$mode in $tree_modes && $corner eq $::env(CLOCK_HOLD_CORNER)} {
  foreach {group clock} $::env(CLOCK_PORT_GROUPS) {
    set inputs [get_ports -quiet -filter "direction == input" $group]
    if {![llength $inputs] || ![llength [get_clocks -quiet $clock]]} {
      continue
    }
    set worst ""
    foreach end [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$end pin]]]
      }
    }
    dict set port_holds $group $worst
  }
}

# The derates of the constraints are taken off, so that each clock pin has one arrival and the skew is
# the tree's own spread. Insertion is read once more below with the late derate alone.
unset_timing_derate

# Insertion, skew, segments and duty cycle of each fast clock, over the sinks behind its OCC and the
# registers ahead of it. The OCC output is the first of the named cells that the layout holds.
set tree_corner [expr {$corner eq $::env(CLOCK_TREE_CORNER)}]
set duty_corner [expr {$corner in $::env(CLOCK_DUTY_CORNERS)}]
set derated_groups {}
proc tree_figures {clock roots} {
  global block figures mode corner tree_corner duty_corner derated_groups
  set root ""
  foreach name [split $roots ,] {
    if {[$block findInst $name] ne "NULL"} {
      set root $name
      break
    }
  }
  if {$root eq ""} {
    error "none of the OCC outputs [join [split $roots ,] {, }] is in the layout"
  }
  set root_pin [output_pin $block $root]
  lassign [tree_places [$root_pin getNet] ${clock}_trunk ${clock}_branch] trunks places nets
  set network [clock_network [[$block findBTerm $clock] getNet]]
  set ::network $network

  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $network $iterm]} {
          set pin [sta::db_to_sta_pin $iterm]
          if {$clock in [clock_names $pin]} {
            dict set sinks [get_full_name $pin] $pin
          }
        }
      }
    }
  }

  set groups {tree {} ahead {}}
  foreach iterm [dict keys $network] {
    set name [get_full_name [sta::db_to_sta_pin $iterm]]
    if {![dict exists $sinks $name]} {
      continue
    }
    set arrival [edge_arrival $network $iterm $clock]
    set group [expr {[dict exists $places $iterm] ? "tree" : "ahead"}]
    dict lappend groups $group [list $arrival $name $iterm]
    dict unset sinks $name
  }
  if {[dict size $sinks] > 0} {
    error "[dict size $sinks] clock pins of $clock lie outside its network, such as [lindex [dict keys $sinks] 0]"
  }
  foreach group {tree ahead} {
    dict set groups $group [lsort -real -index 0 [dict get $groups $group]]
  }
  set arrivals [dict get $groups tree]

  # high and low phase at the latest sink and the shortest of each over the tree
  if {$duty_corner && [llength $arrivals]} {
    set period [get_property [get_clocks $clock] period]
    lassign [lindex $arrivals end] arrival latest_name latest_iterm
    lassign [phases [sta::db_to_sta_pin $latest_iterm] $period] latest_high latest_low
    set shortest_high [list $period none]
    set shortest_low [list $period none]
    foreach sink $arrivals {
      lassign $sink arrival name iterm
      lassign [phases [sta::db_to_sta_pin $iterm] $period] high low
      if {$high < [lindex $shortest_high 0]} {
        set shortest_high [list $high $name]
      }
      if {$low < [lindex $shortest_low 0]} {
        set shortest_low [list $low $name]
      }
    }
    puts $figures [format "duty %s %s %s %.3f %.3f %.3f %s %.3f %s %.3f %s" $mode $corner $clock $period \
      $latest_high $latest_low $latest_name {*}$shortest_high {*}$shortest_low]
  }
  if {!$tree_corner} {
    return
  }

  foreach group {tree ahead} {
    set group_arrivals [dict get $groups $group]
    if {[llength $group_arrivals] == 0} {
      continue
    }
    lassign [lindex $group_arrivals 0] earliest earliest_pin
    lassign [lindex $group_arrivals end] latest latest_pin
    puts $figures [format "%s %s %s %s %d %.3f %.3f %s %s" $group $mode $corner $clock \
      [llength $group_arrivals] $earliest $latest $earliest_pin $latest_pin]
    lappend derated_groups $group $clock [lmap sink $group_arrivals {lindex $sink 2}]
  }

  # trunk points: forks drive two or more trunk cells, taps drive none
  set branches [dict create]
  dict for {cell above} $trunks {
    dict lappend branches $above $cell
  }
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  puts $figures [format "point %s %s %s port %s %.3f" $mode $corner $clock [get_full_name $source] \
    [get_property $source arrival_max_rise]]
  puts $figures [format "point %s %s %s occ %s %.3f %d" $mode $corner $clock \
    [get_full_name [sta::db_to_sta_pin $root_pin]] [edge_arrival $network $root_pin $clock] \
    [llength [expr {[dict exists $branches {}] ? [dict get $branches {}] : {}}]]]
  dict for {cell above} $trunks {
    if {[dict exists $branches $cell] && [llength [dict get $branches $cell]] >= 2} {
      set output [output_pin $block $cell]
      puts $figures [format "point %s %s %s fork %s %.3f %d" $mode $corner $clock \
        [get_full_name [sta::db_to_sta_pin $output]] [edge_arrival $network $output $clock] \
        [llength [dict get $branches $cell]]]
    }
  }

  # every sink of the tree hangs below a tap, through a branch driver and a last stage of its own
  set tap_sinks [dict create]
  set tap_latest [dict create]
  set unbranched {}
  set inverted {}
  foreach sink $arrivals {
    lassign $sink arrival name iterm
    lassign [dict get $places $iterm] trunk driver
    if {[dict get $network $iterm]} {
      lappend inverted $name
    }
    if {$trunk eq ""} {
      puts $figures "fault $mode $corner $clock $name lies behind no trunk cell"
    } elseif {[dict exists $branches $trunk]} {
      puts $figures "fault $mode $corner $clock $name hangs below $trunk, which is no tap"
    } elseif {[[$driver getInst] getName] eq $trunk} {
      puts $figures "fault $mode $corner $clock $name is driven by the tap $trunk, with no tree below it"
    } else {
      dict incr tap_sinks $trunk
      dict set tap_latest $trunk $arrival
      if {[lindex [dict get $places $driver] 2] eq ""} {
        lappend unbranched $name
      }
    }
  }
  if {[llength $unbranched]} {
    puts $figures "fault $mode $corner $clock [llength $unbranched] of [llength $arrivals] sinks have no\
      ${clock}_branch cell between their tap and their last stage, such as [lindex $unbranched end]"
  }
  if {[llength $inverted]} {
    puts $figures "fault $mode $corner $clock [llength $inverted] sinks see the clock through an odd number of\
      inversions, such as [lindex $inverted 0]"
  }
  dict for {cell above} $trunks {
    if {[dict exists $branches $cell]} {
      continue
    }
    set depth 1
    for {set up $above} {$up ne ""} {set up [dict get $trunks $up]} {
      incr depth
    }
    set output [output_pin $block $cell]
    set count [expr {[dict exists $tap_sinks $cell] ? [dict get $tap_sinks $cell] : 0}]
    set latest [expr {$count ? [dict get $tap_latest $cell] : 0.0}]
    puts $figures [format "point %s %s %s tap %s %.3f %d %d %.3f" $mode $corner $clock \
      [get_full_name [sta::db_to_sta_pin $output]] [edge_arrival $network $output $clock] $depth $count $latest]
  }

  if {[llength $arrivals]} {
    foreach which {earliest latest} sink [list [lindex $arrivals 0] [lindex $arrivals end]] {
      lassign $sink arrival name iterm
      puts $figures [segment_line $clock $which $name $iterm [dict get $network $iterm] $root]
    }
  }

  # named sinks, by clock pin, instance or register name
  foreach named $::env(CLOCK_NAMED_SINKS) {
    set matches {}
    foreach sink $arrivals {
      set pin [lindex $sink 1]
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set register [lindex [split $inst {$}] 0]
      if {$named in [list $pin $inst $register]} {
        lappend matches $sink
      }
    }
    if {![llength $matches]} {
      continue
    }
    dict set ::named_found $named $clock
    if {[llength $matches] > 1} {
      puts $figures "fault $mode $corner $clock named sink $named: [llength $matches] sinks match, such as\
        [lindex $matches 0 1] and [lindex $matches 1 1]"
      continue
    }
    lassign [lindex $matches 0] arrival name iterm
    if {[catch {segment_line $clock named $name $iterm [dict get $network $iterm] $root} line]} {
      puts $figures "fault $mode $corner $clock named sink $named: [lindex [split $line \n] 0]"
    } else {
      puts $figures $line
    }
  }

  foreach net $nets {
    puts $figures [net_line $clock $net]
  }
}

# a layout before detailed routing has no wires, so its tree nets have no routed length
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

set named_found [dict create]
set failed_trees {}
if {$mode in $tree_modes} {
  puts $figures "wires $mode $corner $routed_nets"
  foreach {clock roots} $::env(CLOCK_ROOTS) {
    if {[catch {tree_figures $clock $roots} message]} {
      puts $figures "fault $mode $corner $clock [lindex [split $message \n] 0]"
      lappend failed_trees $clock
    }
  }
}

# A named sink that no tree holds is a fault, since its segments would otherwise go missing unseen.
if {$mode in $tree_modes && $tree_corner} {
  set fast_clocks [join [dict keys $::env(CLOCK_ROOTS)] " and "]
  foreach named $::env(CLOCK_NAMED_SINKS) {
    if {[dict exists $named_found $named]} {
      continue
    }
    set register [lindex [split $named /] 0]
    set held [expr {[$block findInst $register] ne "NULL"}]
    if {!$held} {
      foreach inst [$block getInsts] {
        if {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0} {
          set held 1
          break
        }
      }
    }
    if {[llength $failed_trees]} {
      set text "not found, as the tree of [join $failed_trees { and }] could not be traced"
    } elseif {$held} {
      set text "in the layout, but no sink of the trees of $fast_clocks"
    } else {
      set text "no such register in the layout"
    }
    puts $figures "fault $mode $corner - named sink $named: $text"
  }
}

# insertion once more with the late derate on cells and nets; the latest sink may change
if {[llength $derated_groups]} {
  set late_derate $::env(CLOCK_LATE_DERATE)
  set_timing_derate -late $late_derate -cell_delay
  set_timing_derate -late $late_derate -net_delay
  foreach {group clock iterms} $derated_groups {
    set network [clock_network [[$block findBTerm $clock] getNet]]
    set latest -1.0
    set latest_pin none
    foreach iterm $iterms {
      set arrival [edge_arrival $network $iterm $clock]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name [sta::db_to_sta_pin $iterm]]
      }
    }
    puts $figures [format "derated %s %s %s %s %.2f %.3f %s" $group $mode $corner $clock $late_derate \
      $latest $latest_pin]
  }
  unset_timing_derate
}

# Clock arrival at the registers on each port group's paths against the mean arrival that its budgets count
# from, with the hold slack of its inputs. A group whose clock this mode does not time gets no figures.
proc port_figures {group clock} {
  global block figures mode corner port_holds
  if {![llength [get_clocks -quiet $clock]]} {
    puts $figures "ports $mode $corner $group $clock untimed"
    return
  }
  set ports [get_ports -quiet $group]
  if {![llength $ports]} {
    error "no port matches $group"
  }
  set inputs [get_ports -quiet -filter "direction == input" $group]
  set outputs [get_ports -quiet -filter "direction == output" $group]
  set clock_pins {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        foreach other [get_pins -of_objects [$pin instance]] {
          if {[get_property $other is_register_clock]} {
            lappend clock_pins $other
          }
        }
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  set network [source_network $clock]
  set arrivals {}
  foreach pin [lsort -unique $clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $network $iterm] && $clock in [clock_names $pin]} {
      lappend arrivals [list [edge_arrival $network $iterm $clock] [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    error "no register of $clock on the paths of [llength $ports] ports"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [mean_clock_arrival $clock]
  set outside [at_mean_arrival $clock]
  if {[llength $outside] != 4} {
    error "the port budgets of $clock count from no register: $outside"
  }
  set reference [lindex $outside end]
  set reference_arrival [edge_arrival $network [sta::sta_to_db_pin $reference] $clock]
  set worst [lindex $arrivals 0]
  if {abs([lindex $arrivals end 0] - $mean) > abs([lindex $worst 0] - $mean)} {
    set worst [lindex $arrivals end]
  }
  set hold [list - -]
  if {[dict exists $port_holds $group]} {
    set hold [dict get $port_holds $group]
    if {![llength $hold]} {
      set hold [list none none]
    } else {
      set hold [list [format %.3f [lindex $hold 0]] [lindex $hold 1]]
    }
  }
  puts $figures [format "ports %s %s %s %s timed %d %.3f %s %.3f %.3f %.3f %.3f %s %s %s" $mode $corner $group \
    $clock [llength $arrivals] $mean [get_full_name $reference] $reference_arrival [lindex $arrivals 0 0] \
    [lindex $arrivals end 0] [expr {[lindex $worst 0] - $mean}] [lindex $worst 1] {*}$hold]
}

if {$mode in $tree_modes} {
  foreach {group clock} $::env(CLOCK_PORT_GROUPS) {
    if {[catch {port_figures $group $clock} message]} {
      puts $figures "fault $mode $corner $clock ports $group: [lindex [split $message \n] 0]"
    }
  }
}

# Slew at the clock pins of every clock: registers, latches, clock gates and macros. The limit is the
# Liberty max_transition of the pin, or the constraints' clock-path limit where that is lower.
proc slew_figures {clock} {
  global figures mode corner clock_slew_limits
  set sdc_limits {rise {} fall {}}
  foreach limit_args $clock_slew_limits {
    set limited {}
    foreach object [lrange $limit_args 1 end] {
      if {![string match -* $object]} {
        foreach named [get_clocks -quiet $object] {
          lappend limited [get_name $named]
        }
      }
    }
    if {$clock ni $limited} {
      continue
    }
    set edges {rise fall}
    if {"-rise" in $limit_args && "-fall" ni $limit_args} {
      set edges rise
    } elseif {"-fall" in $limit_args && "-rise" ni $limit_args} {
      set edges fall
    }
    foreach edge $edges {
      dict lappend sdc_limits $edge [lindex $limit_args 0]
    }
  }

  set count 0
  set over 0
  set worst [list inf 0.0 0.0 none]
  dict for {iterm parity} [source_network $clock] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set master [[$iterm getInst] getMaster]
    set gate [expr {[regexp {__s?dlclkp_} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {!($gate || [get_property $pin is_register_clock]) || $clock ni [clock_names $pin]} {
      continue
    }
    incr count
    set liberty [liberty_limit [$master getName] [[$iterm getMTerm] getName]]
    set failed 0
    foreach edge {rise fall} {
      set limit [tcl::mathfunc::min $liberty {*}[dict get $sdc_limits $edge]]
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $limit} {
        set failed 1
      }
      if {$limit - $slew < [lindex $worst 0]} {
        set worst [list [expr {$limit - $slew}] $slew $limit [get_full_name $pin]]
      }
    }
    incr over $failed
  }
  puts $figures [format "slew %s %s %s %d %d %.3f %.3f %s" $mode $corner $clock $count $over \
    {*}[lrange $worst 1 end]]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {[catch {slew_figures $clock} message]} {
    puts $figures "fault $mode $corner $clock [lindex [split $message \n] 0]"
  }
}

close $figures
