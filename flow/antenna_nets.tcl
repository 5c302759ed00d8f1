# Antenna check of a routed DEF in the open router, which reads the SRAM pins on met3 otherwise than
# the place-and-route tool: on a net that reaches a macro input from below, it charges met3 elsewhere on
# the net to the macro's gate alone. Writes the failing nets, one per line.
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)

set nets {}
set net ""
set report [open $::env(ANTENNA_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net $name
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq ""} {
      error "violation before any net in $::env(ANTENNA_REPORT)"
    }
    lappend nets $net
  }
}
close $report
set nets [lsort -unique $nets]

set output [open $::env(ANTENNA_NETS) w]
foreach name $nets {
  puts $output $name
}
close $output
puts "antenna nets: [llength $nets] nets fail the open router's check"
