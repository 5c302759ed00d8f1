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

# The derates are taken off so that each clock pin has one arrival and the skew is the tree's own spread.
unset_timing_derate
set_propagated_clock [all_clocks]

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
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input [[$iterm getMTerm] getName]
      if {[regexp {__(clk)?inv_} $master] && $input eq "A"} {
        set next [expr {1 - $parity}]
      } elseif {([regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master] && $input eq "A")
          || ([regexp {__mux2i?_} $master] && $input in {A0 A1})
          || ([regexp {__s?dlclkp_} $master] && $input eq "CLK")} {
        set next $parity
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set pins $output $next
          lappend pending [$output getNet] $next
        }
      }
    }
  }
  return $pins
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

set block [ord::get_db_block]

# insertion delay and skew, over the sinks behind each clock's OCC and over the registers ahead of it
if {$corner eq $::env(CLOCK_TREE_CORNER) && $mode in $::env(CLOCK_TREE_MODES)} {
  foreach {clock root} $::env(CLOCK_ROOTS) {
    set root_inst [$block findInst $root]
    if {$root_inst eq "NULL"} {
      error "no instance $root at the root of $clock"
    }
    set root_net [[$root_inst findITerm X] getNet]
    set tree [clock_network $root_net]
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
      set pin [sta::db_to_sta_pin $iterm]
      set name [get_full_name $pin]
      if {![dict exists $sinks $name]} {
        continue
      }
      set clocks [clock_names $pin]
      if {$clocks ne [list $clock]} {
        error "$name carries [join $clocks {, }] in mode $mode"
      }
      # behind an odd number of inverters the rising clock edge arrives as a fall
      set edge [expr {[dict get $network $iterm] ? "fall" : "rise"}]
      set arrival [get_property $pin arrival_max_$edge]
      set group [expr {[dict exists $tree $iterm] ? "tree" : "ahead"}]
      dict lappend groups $group [list $arrival $name]
      dict unset sinks $name
    }
    if {[dict size $sinks] > 0} {
      error "[dict size $sinks] clock pins of $clock lie outside its network, such as [lindex [dict keys $sinks] 0]"
    }

    foreach group {tree ahead} {
      set arrivals [lsort -real -index 0 [dict get $groups $group]]
      if {[llength $arrivals] == 0} {
        continue
      }
      lassign [lindex $arrivals 0] earliest earliest_pin
      lassign [lindex $arrivals end] latest latest_pin
      puts $figures [format "%s %s %s %s %d %.3f %.3f %s %s" $group $mode $corner $clock \
        [llength $arrivals] $earliest $latest $earliest_pin $latest_pin]
    }
  }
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
