source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# lanes for the trunks: the channels along the south, west and north edges and the middle of the east strip
set core [$block getCoreArea]
set buffer_east 0
set buffer_top 0
set descriptor_bottom [microns [$core yMax]]
set macro_bottom [microns [$core yMax]]
set macro_west [microns [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [microns [$box yMin]])}]
  set macro_west [expr {min($macro_west, [microns [$box xMin]])}]
  if {[string match u_buffer.* [$inst getName]]} {
    set buffer_east [expr {max($buffer_east, [microns [$box xMax]])}]
    set buffer_top [expr {max($buffer_top, [microns [$box yMax]])}]
  } else {
    set descriptor_bottom [expr {min($descriptor_bottom, [microns [$box yMin]])}]
  }
}
set lanes [dict create \
  south [list y [expr {([microns [$core yMin]] + $macro_bottom - $halo) / 2}]] \
  west [list x [expr {([microns [$core xMin]] + $macro_west - $halo) / 2}]] \
  north [list y [expr {($buffer_top + $halo + [microns [$core yMax]]) / 2}]] \
  strip [list x [expr {($buffer_east + $halo + [microns [$core xMax]]) / 2}]]]

# where two lanes cross, or where the last lane comes nearest a point
proc lane_point {lanes lane x y} {
  lassign [dict get $lanes $lane] axis value
  return [expr {$axis eq "x" ? [list $value $y] : [list $x $value]}]
}

proc sink_centre {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the lanes from a root to a tap: the first lane's point nearest the root, each corner, and the point of
# the last lane nearest the centre of the tap's sinks
proc trunk_points {lanes lane_list root_x root_y centre_x centre_y} {
  set points [list [lane_point $lanes [lindex $lane_list 0] $root_x $root_y]]
  foreach lane_a [lrange $lane_list 0 end-1] lane_b [lrange $lane_list 1 end] {
    lassign [lane_point $lanes $lane_a {*}[lindex $points end]] x y
    lappend points [lane_point $lanes $lane_b $x $y]
  }
  lappend points [lane_point $lanes [lindex $lane_list end] $centre_x $centre_y]
  return $points
}

# a tap in the east strip stays below the descriptor
proc lane_clamp {lane_list x y} {
  if {[lindex $lane_list end] eq "strip"} {
    set y [expr {min($y, $::descriptor_bottom - 2 * $::env(MACRO_HALO))}]
  }
  return [list $x $y]
}

# a sink's place; a clock gate stands for the centre of its own sinks
proc sink_place {iterm} {
  set inst [$iterm getInst]
  if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
      return [sink_centre $gated]
    }
  }
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# A root with several trunks shares its sinks out to the nearest tap, found in two rounds from the centre
# of all sinks.
proc share_sinks {lanes root trunks} {
  set root_inst [[ord::get_db_block] findInst $root]
  set net [[$root_inst findITerm X] getNet]
  lassign [$root_inst getLocation] x y
  set root_x [microns $x]
  set root_y [microns $y]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list $iterm {*}[sink_place $iterm]]
    }
  }
  set centres [lrepeat [llength $trunks] [sink_centre $net]]
  for {set round 0} {$round < 2} {incr round} {
    set taps {}
    foreach trunk $trunks centre $centres {
      set lane_list [lindex $trunk 0]
      lappend taps [lane_clamp $lane_list {*}[lindex [trunk_points $lanes $lane_list $root_x $root_y {*}$centre] end]]
    }
    set shares [lrepeat [llength $trunks] {}]
    foreach sink $sinks {
      lassign $sink iterm sink_x sink_y
      set best 0
      set best_distance Inf
      for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] tap_x tap_y
        set distance [expr {abs($sink_x - $tap_x) + abs($sink_y - $tap_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset shares $best [concat [lindex $shares $best] [list $sink]]
    }
    set centres {}
    foreach share $shares {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $share {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [expr {max(1, [llength $share])}]
      lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set result {}
  foreach share $shares centre $centres {
    lappend result [list [lmap sink $share {lindex $sink 0}] $centre]
  }
  return $result
}

# trunks: buffers placed along the lanes from the clock root in the south-west corner to a tap
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set tap_nets {}
set trunk_nets {}
set trunks_of_root [dict create]
foreach {clock root lane_list step} $::env(CLOCK_TRUNKS) {
  dict lappend trunks_of_root $root [list $lane_list $step $clock]
}
dict for {root trunks} $trunks_of_root {
  if {[llength $trunks] > 1} {
    set shares [share_sinks $lanes $root $trunks]
  } else {
    set shares [list [list {} [sink_centre [[[$block findInst $root] findITerm X] getNet]]]]
  }
  set number 0
  foreach trunk $trunks share $shares {
    lassign $trunk lane_list step clock
    lassign $share loads centre
    set net [[[$block findInst $root] findITerm X] getNet]
    lassign [[$block findInst $root] getLocation] x y
    set points [trunk_points $lanes $lane_list [microns $x] [microns $y] {*}$centre]
    lset points end [lane_clamp $lane_list {*}[lindex $points end]]

    set places {}
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] xa ya
      lassign [lindex $points $index] xb yb
      set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      set pieces [expr {max(1, int(ceil($length / $step)))}]
      if {$index == 1} {
        lappend places [list $xa $ya]
      }
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        lappend places [list [expr {$xa + ($xb - $xa) * $piece / $pieces}] [expr {$ya + ($yb - $ya) * $piece / $pieces}]]
      }
    }
    set name [expr {$number ? "${clock}_trunk${number}" : "${clock}_trunk"}]
    set count 0
    foreach place $places {
      if {$count == 0 && [llength $loads]} {
        set pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}]
        set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location $place \
          -buffer_name ${name}_$count -net_name ${name}_$count]
      } else {
        set buffer [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -location $place \
          -buffer_name ${name}_$count -net_name ${name}_$count]
      }
      lappend trunk_nets [$net getName]
      set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
      incr count
    }
    lappend tap_nets [$net getName]
    puts "clock: $clock trunk of $count buffers through [join [lmap point $points {format (%.0f,%.0f) {*}$point}] { }]"
    incr number
  }
}

# Large clock gates move to the buffer of their tap, so that their trees spread from there beside the
# tap's own tree, not behind it.
if {$::env(CLOCK_TAP_GATE_SINKS) > 0} {
  set moved 0
  foreach tap_name $tap_nets {
    set tap [$block findNet $tap_name]
    set tap_buffer [[$tap getFirstOutput] getInst]
    foreach iterm [$tap getITerms] {
      set inst [$iterm getInst]
      if {![regexp {dlclkp} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [llength [$gated getITerms]] > $::env(CLOCK_TAP_GATE_SINKS)} {
        $inst setLocation {*}[$tap_buffer getLocation]
        incr moved
      }
    }
  }
  detailed_placement
  puts "clock: $moved clock gates moved to their taps"
}

# the trunks stay on met3 for horizontal legs and met4 for vertical ones, with a rule of their own if set
foreach net [concat $trunk_nets $tap_nets] {
  set_net_routing -layers met3-met4 [get_nets $net]
}
if {$::env(CLOCK_TRUNK_RULE) ne ""} {
  create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_RULE) -spacing $::env(CLOCK_TRUNK_RULE)
  foreach net [concat $trunk_nets $tap_nets] {
    assign_ndr -ndr clock_trunk -net $net
  }
}

# nets behind the clock gates, found from the taps down
set tree_nets $tap_nets
set queue $tap_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {dlclkp} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL" && [$gated getName] ni $tree_nets} {
        lappend tree_nets [$gated getName]
        lappend queue [$gated getName]
      }
    }
  }
}

puts "clock: [llength $tree_nets] nets get trees"

# trees behind the gates first, so that the trees above them see their insertion delay
estimate_parasitics -placement
set gated_nets [lrange $tree_nets [llength $tap_nets] end]
clock_tree_synthesis -clk_nets $gated_nets -max_skew $::env(CLOCK_MAX_SKEW) \
  -buf_list $::env(CLOCK_TREE_CELLS) -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none
clock_tree_synthesis -clk_nets $tap_nets -max_skew $::env(CLOCK_MAX_SKEW) \
  -buf_list $::env(CLOCK_TREE_CELLS) -root_buf $trunk_cell -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none

# the raw clocks reach the control registers of the OCCs, balanced with the pulse gate's pin alone
set port_nets [lmap port $::env(CLOCK_PORTS) {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis -clk_nets $port_nets -no_insertion_delay -buf_list $::env(CLOCK_TREE_CELLS) \
  -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none

# each clock port drives a buffer of its own, and the few registers that the tree builder left on the
# first buffer get one more level
foreach port {clk_core clk_eth clk_reg clk_scan} {
  set net [[$block findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [[lindex [$net getITerms] 0] getInst]
    if {![string match *clkbuf* [[$load getMaster] getName]]} {
      break
    }
    set net [[$load findITerm X] getNet]
  }
  insert_buffer -buffer_cell $::env(CLOCK_PORT_CELL) -net [$net getName] -buffer_name ${port}_port -net_name ${port}_port
}

# each tree was built alone, so they are evened out together
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(CLOCK_MAX_SKEW) -no_timing -judge_by skew -rounds 4
detailed_placement
check_placement -verbose

# port delays now count from the tree, here and in every later stage
set ::clock_tree_built 1
odb::dbBoolProperty_create $block clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt
report_check_types -max_slew -violators > $reports/clock_tree_slew.txt
report_clock_slacks

save_stage
