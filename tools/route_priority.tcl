# Each clock net routes first and gives way last, held to 1.5 times the half perimeter of its pins and 40 um,
# since a branch into bank 1's south band was pushed 1.4 mm round the crowded east gap.
set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set x0 [lmap box $boxes {$box xMin}]
  set y0 [lmap box $boxes {$box yMin}]
  set perimeter [expr {[tcl::mathfunc::max {*}$x0] - [tcl::mathfunc::min {*}$x0] \
    + [tcl::mathfunc::max {*}$y0] - [tcl::mathfunc::min {*}$y0]}]
  set_net_routing -max_length [expr {1.5 * [$block dbuToMicrons $perimeter] + 40}] [get_nets [$net getName]]
  incr held
}
puts "route: $held clock nets held to their length"
