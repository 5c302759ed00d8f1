source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# lanes for the trunks: along the south band under the buffer rows, and up the spine between the columns
set core [$block getCoreArea]
set spine_west [microns [$core xMin]]
set spine_east [microns [$core xMax]]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  if {[regexp {u_bank0_} [$inst getName]]} {
    set spine_west [expr {max($spine_west, [microns [$box xMax]])}]
  } elseif {[regexp {u_bank1_} [$inst getName]]} {
    set spine_east [expr {min($spine_east, [microns [$box xMin]])}]
  }
}
set lanes [dict create \
  south [list y [expr {[microns [$core yMin]] + 4}]] \
  spine [list x [expr {($spine_west + $spine_east) / 2}]]]

# each clock keeps a lane of its own beside the others, offset in um
proc lane_point {lanes lane x y offset} {
  lassign [dict get $lanes $lane] axis value
  set value [expr {$value + $offset}]
  return [expr {$axis eq "x" ? [list $value $y] : [list $x $value]}]
}

proc sink_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [expr {max(1, [llength $sinks])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# a sink's place; a clock gate stands for the centre of its own sinks
proc sink_place {iterm} {
  set inst [$iterm getInst]
  if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
      set places {}
      foreach load [$gated getITerms] {
        if {![$load isOutputSignal]} {
          lassign [[$load getInst] getLocation] x y
          lappend places [list {} [microns $x] [microns $y]]
        }
      }
      return [sink_centre $places]
    }
  }
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# registers behind a sink: one, or all the loads of a clock gate
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      return [expr {max(1, [llength [$gated getITerms]] - 1)}]
    }
  }
  return 1
}

# a buffer may not stand on a macro or its halo: it moves along its leg past the macro
proc free_point {x y dx dy} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {$dy > 0} { set y [expr {$y1 + 1}] } elseif {$dy < 0} { set y [expr {$y0 - 1}] } \
      elseif {$dx > 0} { set x [expr {$x1 + 1}] } else { set x [expr {$x0 - 1}] }
    }
  }
  return [list $x $y]
}

# Buffers at even spacing of at most step um along a path of points, the first at its start and the last
# at its end. The spacing runs over the whole path, so a corner adds no stage.
proc path_places {points step} {
  set lengths {}
  set total 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] xa ya
    lassign [lindex $points $index] xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set pieces [expr {max(1, int(ceil($total / $step)))}]
  set places {}
  for {set piece 0} {$piece <= $pieces} {incr piece} {
    set distance [expr {$total * $piece / $pieces}]
    set index 0
    foreach length $lengths {
      if {$distance <= $length || $index == [llength $lengths] - 1} {
        break
      }
      set distance [expr {$distance - $length}]
      incr index
    }
    lassign [lindex $points $index] xa ya
    lassign [lindex $points [expr {$index + 1}]] xb yb
    set fraction [expr {[lindex $lengths $index] > 0 ? min(1.0, $distance / [lindex $lengths $index]) : 0.0}]
    lappend places [free_point [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}] \
      [expr {$xb - $xa}] [expr {$yb - $ya}]]
  }
  return $places
}

# a chain of trunk buffers from a net, named NAME_0, NAME_1 and so on; returns the last net
proc buffer_chain {net places name} {
  set count 0
  foreach place $places {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net [$net getName] -location $place \
      -buffer_name ${name}_$count -net_name ${name}_$count]
    lappend ::trunk_nets [$net getName]
    set net [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X] getNet]
    incr count
  }
  return $net
}

# A clock gate whose registers spread along the spine is cloned, one gate for each stretch of
# CLOCK_GATE_SPAN um, and each copy stands in the middle of its own registers. Its tree then stays short
# and starts from the nearest tap.
set cloned 0
foreach inst [$block getInsts] {
  if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [microns $x] [microns $y]]
    }
  }
  if {[llength $loads] < $::env(CLOCK_GATE_SPLIT_SINKS)} {
    continue
  }
  set loads [lsort -real -index 2 $loads]
  set extent [expr {[lindex $loads end 2] - [lindex $loads 0 2]}]
  set groups [expr {int(ceil($extent / $::env(CLOCK_GATE_SPAN)))}]
  if {$groups < 2} {
    continue
  }
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} {
      continue
    }
    lassign [sink_centre $members] group_x group_y
    if {$group == 0} {
      $inst setLocation [[ord::get_db_block] micronsToDbu $group_x] [[ord::get_db_block] micronsToDbu $group_y]
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy$group]
    set net [odb::dbNet_create $block ${name}_gclk$group]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [[ord::get_db_block] micronsToDbu $group_x] [[ord::get_db_block] micronsToDbu $group_y]
    $copy setPlacementStatus PLACED
    incr cloned
  }
}
global_connect
detailed_placement
puts "clock: $cloned clock gate copies"

# Trunks: from the OCC at the south-west corner east along the south band and up the spine to the middle
# of the clock's sinks. A forked trunk ends there and sends two legs of equal length north and south to the
# centres of the two halves of its sinks, so that both taps arrive together by construction.
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set ::trunk_nets {}
set tap_nets {}
foreach {clock root offset step legs} $::env(CLOCK_TRUNKS) {
  set root_inst [$block findInst $root]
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
  lassign [sink_centre $sinks] centre_x centre_y
  set halves [list $sinks]
  if {$legs == 2} {
    # the halves hold equal numbers of registers, a clock gate counting for those behind it
    set sinks [lsort -real -index 2 $sinks]
    set total 0
    foreach sink $sinks {
      incr total [sink_weight [lindex $sink 0]]
    }
    set count 0
    set middle 0
    foreach sink $sinks {
      incr count [sink_weight [lindex $sink 0]]
      incr middle
      if {2 * $count >= $total} {
        break
      }
    }
    set halves [list [lrange $sinks 0 [expr {$middle - 1}]] [lrange $sinks $middle end]]
    set tap_ys [lmap half $halves {lindex [sink_centre $half] 1}]
    set centre_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys 1]) / 2}]
  }
  set corner [lane_point $lanes south $root_x $root_y $offset]
  set turn [lane_point $lanes spine {*}$corner $offset]
  set end [list [lindex $turn 0] $centre_y]
  set net [buffer_chain $net [path_places [list [list $root_x $root_y] $corner $turn $end] $step] ${clock}_trunk]
  if {$legs == 2} {
    foreach half $halves tap_y $tap_ys side {south north} {
      set loads [lmap sink $half {sta::db_to_sta_pin [lindex $sink 0]}]
      set places [lrange [path_places [list $end [list [lindex $end 0] $tap_y]] $step] 1 end]
      set first [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -load_pins $loads -location [lindex $places 0] \
        -buffer_name ${clock}_trunk_${side}_0 -net_name ${clock}_trunk_${side}_0]
      set leg [[[$block findInst [get_full_name $first]] findITerm X] getNet]
      lappend ::trunk_nets [$net getName]
      set leg [buffer_chain $leg [lrange $places 1 end] ${clock}_trunk_${side}_1]
      lappend tap_nets [$leg getName]
    }
  } else {
    lappend tap_nets [$net getName]
  }
  puts "clock: $clock trunk to ([format %.0f [lindex $end 0]], [format %.0f [lindex $end 1]]) with $legs tap(s)"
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
foreach net [concat $::trunk_nets $tap_nets] {
  set_net_routing -layers met3-met4 [get_nets $net]
}
if {$::env(CLOCK_TRUNK_RULE) ne ""} {
  create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_RULE) -spacing $::env(CLOCK_TRUNK_RULE)
  foreach net [concat $::trunk_nets $tap_nets] {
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
clock_tree_synthesis -clk_nets $gated_nets -max_skew $::env(CLOCK_MAX_SKEW) {*}$::env(CLOCK_TREE_ARGS) \
  -buf_list $::env(CLOCK_TREE_CELLS) -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none
clock_tree_synthesis -clk_nets $tap_nets -max_skew $::env(CLOCK_MAX_SKEW) {*}$::env(CLOCK_TREE_ARGS) \
  -buf_list $::env(CLOCK_TREE_CELLS) -root_buf $trunk_cell -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none

# Each clock port drives one buffer, which feeds the OCC's mux, pulse gate and control registers, so
# that the raw clock passes a single stage before the OCC.
foreach port {clk_core clk_eth clk_reg clk_scan} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set place [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {[$box yMax] + 2000}]]]
  insert_buffer -buffer_cell $::env(CLOCK_PORT_CELL) -net [[$bterm getNet] getName] -location $place \
    -buffer_name ${port}_port -net_name ${port}_port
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
