source [file dirname [info script]]/read_layout.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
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

# The derates of the constraints are taken off, so that each clock pin has one arrival and the skew is
# the tree's own spread. Insertion is read once more below with the late derate alone.
unset_timing_derate
set_propagated_clock [all_clocks]

# how a clock input pin passes the clock on: invert, pass, or none for a sink or a data pin
proc clock_stage {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set input [[$iterm getMTerm] getName]
  if {[regexp {__(clk)?inv_} $master] && $input eq "A"} {
    return invert
  }
  if {([regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master] && $input eq "A")
      || ([regexp {__mux2i?_} $master] && $input in {A0 A1})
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

# below the OCC output: each trunk buffer with the trunk buffer above it (empty at the OCC), and each
# clock input pin with the trunk buffer above it and the stage input that drives its net
proc tree_places {root_net trunk_prefix} {
  set trunks [dict create]
  set places [dict create]
  set seen [dict create]
  set pending [list $root_net {} {}]
  while {[llength $pending]} {
    set pending [lassign $pending net trunk driver]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      dict set places $iterm [list $trunk $driver]
      if {[clock_stage $iterm] eq "none"} {
        continue
      }
      set inst [$iterm getInst]
      set below $trunk
      if {[string match ${trunk_prefix}* [$inst getName]]} {
        dict set trunks [$inst getName] $trunk
        set below [$inst getName]
      }
      foreach output [stage_outputs $inst] {
        lappend pending [$output getNet] $below $iterm
      }
    }
  }
  return [list $trunks $places]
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

set block [ord::get_db_block]

# insertion delay and skew, over the sinks behind each clock's OCC and over the registers ahead of it,
# with the arrivals where the segments of the tree meet
set derated_groups {}
if {$corner eq $::env(CLOCK_TREE_CORNER) && $mode in $::env(CLOCK_TREE_MODES)} {
  foreach {clock root} $::env(CLOCK_ROOTS) {
    set root_inst [$block findInst $root]
    if {$root_inst eq "NULL"} {
      error "no instance $root at the root of $clock"
    }
    set root_pin [$root_inst findITerm X]
    lassign [tree_places [$root_pin getNet] ${clock}_trunk] trunks places
    set port_net [[$block findBTerm $clock] getNet]
    set network [clock_network $port_net]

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
      set arrivals [lsort -real -index 0 [dict get $groups $group]]
      dict set groups $group $arrivals
      if {[llength $arrivals] == 0} {
        continue
      }
      lassign [lindex $arrivals 0] earliest earliest_pin
      lassign [lindex $arrivals end] latest latest_pin
      puts $figures [format "%s %s %s %s %d %.3f %.3f %s %s" $group $mode $corner $clock \
        [llength $arrivals] $earliest $latest $earliest_pin $latest_pin]
      lappend derated_groups $group $clock [lmap sink $arrivals {lindex $sink 2}]
    }

    # trunk points: forks drive two or more trunk buffers, taps drive none
    set branches [dict create]
    dict for {buffer above} $trunks {
      dict lappend branches $above $buffer
    }
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    puts $figures [format "point %s %s %s port %s %.3f" $mode $corner $clock [get_full_name $source] \
      [get_property $source arrival_max_rise]]
    set root_arrival [edge_arrival $network $root_pin $clock]
    puts $figures [format "point %s %s %s occ %s %.3f %d" $mode $corner $clock \
      [get_full_name [sta::db_to_sta_pin $root_pin]] $root_arrival \
      [llength [expr {[dict exists $branches {}] ? [dict get $branches {}] : {}}]]]
    dict for {buffer above} $trunks {
      if {[dict exists $branches $buffer] && [llength [dict get $branches $buffer]] >= 2} {
        set output [output_pin $block $buffer]
        puts $figures [format "point %s %s %s fork %s %.3f %d" $mode $corner $clock \
          [get_full_name [sta::db_to_sta_pin $output]] [edge_arrival $network $output $clock] \
          [llength [dict get $branches $buffer]]]
      }
    }

    # every sink of the tree hangs below a tap, through a last stage of its own
    set tap_sinks [dict create]
    set tap_latest [dict create]
    set placed {}
    foreach sink [dict get $groups tree] {
      lassign $sink arrival name iterm
      lassign [dict get $places $iterm] trunk driver
      if {$trunk eq ""} {
        puts $figures "fault $mode $corner $clock $name lies behind no trunk buffer"
      } elseif {[dict exists $branches $trunk]} {
        puts $figures "fault $mode $corner $clock $name hangs below $trunk, which is no tap"
      } elseif {[[$driver getInst] getName] eq $trunk} {
        puts $figures "fault $mode $corner $clock $name is driven by the tap $trunk, with no tap tree"
      } else {
        dict incr tap_sinks $trunk
        dict set tap_latest $trunk $arrival
        lappend placed $sink
      }
    }
    dict for {buffer above} $trunks {
      if {[dict exists $branches $buffer]} {
        continue
      }
      set depth 1
      for {set up $above} {$up ne ""} {set up [dict get $trunks $up]} {
        incr depth
      }
      set output [output_pin $block $buffer]
      set count [expr {[dict exists $tap_sinks $buffer] ? [dict get $tap_sinks $buffer] : 0}]
      set latest [expr {$count ? [dict get $tap_latest $buffer] : 0.0}]
      puts $figures [format "point %s %s %s tap %s %.3f %d %d %.3f" $mode $corner $clock \
        [get_full_name [sta::db_to_sta_pin $output]] [edge_arrival $network $output $clock] $depth $count $latest]
    }

    # segment points of the earliest and the latest sink: port, OCC output, tap output, input of the
    # last stage, sink
    set arrivals [dict get $groups tree]
    if {[llength $arrivals]} {
      foreach which {earliest latest} sink [list [lindex $arrivals 0] [lindex $arrivals end]] {
        lassign $sink arrival name iterm
        if {$sink ni $placed} {
          continue
        }
        lassign [dict get $places $iterm] trunk driver
        set tap_output [output_pin $block $trunk]
        puts $figures [format "segments %s %s %s %s %s %s %s %.3f %.3f %.3f %.3f %.3f" $mode $corner $clock \
          $which $name [get_full_name [sta::db_to_sta_pin $tap_output]] [get_full_name [sta::db_to_sta_pin $driver]] \
          [get_property $source arrival_max_rise] $root_arrival [edge_arrival $network $tap_output $clock] \
          [edge_arrival $network $driver $clock] $arrival]
      }
    }
  }

  # insertion once more with the late derate on cells and nets; the latest sink may change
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

# slew at every pin of the clock networks that carry a clock-path limit in this mode
set slew_rows 0
foreach limit_args $clock_slew_limits {
  set value [lindex $limit_args 0]
  set edges {rise fall}
  if {"-rise" in $limit_args && "-fall" ni $limit_args} {
    set edges rise
  } elseif {"-fall" in $limit_args && "-rise" ni $limit_args} {
    set edges fall
  }
  set limited {}
  foreach object [lrange $limit_args 1 end] {
    if {[string match -* $object]} {
      continue
    }
    foreach clock [get_clocks -quiet $object] {
      lappend limited [get_name $clock]
    }
  }
  foreach clock [lsort -unique $limited] {
    set pins [dict create]
    foreach source [get_property [get_clocks $clock] sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      set pins [dict merge $pins [clock_network $net]]
    }
    set count 0
    set worst 0.0
    set worst_pin none
    foreach iterm [dict keys $pins] {
      set pin [sta::db_to_sta_pin $iterm]
      if {$clock ni [clock_names $pin]} {
        continue
      }
      incr count
      foreach edge $edges {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $figures [format "slew %s %s %s %d %.3f %.3f %s" $mode $corner $clock $count $worst $value $worst_pin]
    incr slew_rows
  }
}
if {$slew_rows == 0} {
  puts $figures "slew $mode $corner none"
}

close $figures
