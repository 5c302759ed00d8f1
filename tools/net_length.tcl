# A net of the ECO stage held to 1.5 times the half perimeter of its pins and 40 um by the place-and-route
# tool's own command, so that its incremental route goes first and takes no detour. At placement density
# 0.62 two din0 nets of bank 1 routed 2,040 um round the crowded channels and broke the slew limit.
proc hold_net_length {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} {
    return 0
  }
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {1.5 * [$block dbuToMicrons $perimeter] + 40}]
  set_net_routing -max_length $length [get_nets $name]
  return $length
}
