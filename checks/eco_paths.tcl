source [file dirname [info script]]/read_layout.tcl

set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set eco_nets [get_nets eco_*]
if {[llength $eco_nets] == 0} {
  error "eco paths: no net eco_* in $::env(CHECK_DEF)"
}
set mode $::env(CHECK_MODE)
set output [open $::env(CHECK_FIGURES) w]

# worst setup and hold slack of the paths through each net of the change
foreach net $eco_nets {
  set name [get_full_name $net]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $net -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $output [format "path %s %s %s %s - -" $mode $corner $kind $name]
      continue
    }
    set path [lindex $paths 0]
    puts $output [format "path %s %s %s %s %.3f %s" $mode $corner $kind $name \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

# worst slew at the loads of each net of the change, in ns
foreach net $eco_nets {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    foreach rise {rise fall} {
      set slew [get_property $pin slew_max_$rise]
      set worst [expr {max($worst, $slew)}]
    }
  }
  puts $output [format "slew %s %s %s %.3f" $mode $corner [get_full_name $net] $worst]
}
close $output
puts "eco paths: $mode at the $corner corner, [llength $eco_nets] nets"
