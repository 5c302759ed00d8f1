source [file dirname [info script]]/read_layout.tcl

set corner $::env(CHECK_CORNER)

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# A layout without routed wires leaves no SPEF and fails here. Unlike the clock report, the check is
# never run on placement estimates, which would hide the router's detours on the reset trunks.
if {![file exists $::env(CHECK_SPEF)]} {
  error "no extracted parasitics in $::env(CHECK_SPEF)"
}
read_spef $::env(CHECK_SPEF)

foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set figures [open $::env(CHECK_FIGURES) w]

# input pins behind a driver, through buffers
proc loads_behind {driver} {
  set loads {}
  set pending [list $driver]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    # an unconnected output (an antenna load buffer) gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc reset_pins {pins} {
  set resets {}
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
      lappend resets $pin
    }
  }
  return $resets
}

# The test mux is the combinational cell behind the second stage whose output reaches reset pins. Scan
# flops behind the stage are passed over, since the next one on the chain may be another synchronizer.
proc reset_tree {sync} {
  set muxes {}
  foreach load [loads_behind [get_pins -of_objects $sync -filter "direction == output"]] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_sequential]} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set resets [reset_pins [loads_behind $output]]
      if {[llength $resets]} {
        lappend muxes [list $cell $resets]
      }
    }
  }
  if {[llength $muxes] != 1} {
    error "[llength $muxes] cells behind [get_full_name $sync] drive reset pins"
  }
  return [lindex $muxes 0]
}

# worst check of each reset pin from the synchronizer's clock pin
proc reset_checks {clock_pin resets delay role} {
  set ends [find_timing_paths -from $clock_pin -to $resets -path_delay $delay \
    -group_path_count [expr {2 * [llength $resets]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set checks {}
  foreach end $ends {
    if {[$end check_role] ne $role} {
      error "[get_full_name [get_property $end endpoint]] ends a [$end check_role] check, not a $role check"
    }
    lappend checks [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
      [sta::time_sta_ui [$end data_arrival_time]]]
  }
  return $checks
}

proc domain_figures {domain} {
  global corner figures
  set pattern u_reset_${domain}.u_sync.sync_stage2*
  set sync [get_cells -quiet $pattern]
  if {[llength $sync] != 1} {
    error "[llength $sync] cells match $pattern"
  }
  set clock_pin [get_pins -of_objects $sync -filter "is_register_clock"]
  lassign [reset_tree $sync] mux resets
  puts $figures [format "tree %s %s %s %s %d" $corner $domain [get_full_name $sync] [get_full_name $mux] \
    [llength $resets]]

  set recovery [reset_checks $clock_pin $resets max recovery]
  set removal [reset_checks $clock_pin $resets min removal]
  foreach role {recovery removal} checks [list $recovery $removal] {
    set worst [lindex [lsort -real -index 1 $checks] 0]
    if {[llength $worst]} {
      lassign $worst pin slack
      puts $figures [format "check %s %s %s %d %.3f %s" $corner $domain $role [llength $checks] $slack $pin]
    } else {
      puts $figures "check $corner $domain $role 0 - -"
    }
  }

  # release of the reset at the pins, counted from the clock edge at the synchronizer
  if {[llength $recovery]} {
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    lassign [lindex [lsort -real -decreasing -index 2 $recovery] 0] pin - arrival
    puts $figures [format "arrival %s %s %.3f %.3f %s" $corner $domain $clock_arrival \
      [expr {$arrival - $clock_arrival}] $pin]
  }
}

foreach domain $::env(RESET_DOMAINS) {
  if {[catch {domain_figures $domain} message]} {
    puts $figures "fault $corner $domain [lindex [split $message \n] 0]"
  }
}

puts $figures "done $corner"
close $figures
