source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

# lanes for the trunks: along the south band under the buffer rows, and up the spine between the columns
set core [$block getCoreArea]
set ::spine_west [microns [$core xMin]]
set ::spine_east [microns [$core xMax]]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  if {![regexp {u_bank} [$inst getName]]} {
    set ::descriptor_box [lindex $::macro_boxes end]
  }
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

proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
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

# A sink's place. A clock gate stands for the centre of its own sinks, and an SRAM clock pin for its own
# place, since the macro's origin lies up to 700 um from it.
proc sink_place {iterm} {
  set inst [$iterm getInst]
  if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
      set places {}
      foreach load [$gated getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          if {!$found} {
            error "clock: no place for the pin [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        } else {
          lassign [[$load getInst] getLocation] x y
        }
        lappend places [list {} [microns $x] [microns $y]]
      }
      return [sink_centre $places]
    }
  }
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# the SRAM clock pin behind a port clock gate, or nothing for any other cell
proc macro_gate_pin {inst} {
  if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
    return {}
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return {}
  }
  set pins {}
  foreach load [$gated getITerms] {
    if {![$load isOutputSignal]} {
      lappend pins $load
    }
  }
  if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    return [lindex $pins 0]
  }
  return {}
}

# registers behind a sink: one, all the loads of a clock gate, or a whole leaf group for an SRAM clock pin
# or its port gate, which takes a branch inverter of its own
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [macro_gate_pin $inst] ne ""} {
    return [lindex $::env(CLOCK_TREE_FANOUT) 0]
  }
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
      if {$dx == 0 && $dy == 0} {
        # no direction: the nearest edge
        set gaps [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
        set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set dx [lindex {-1 1 0 0} $nearest]
        set dy [lindex {0 0 -1 1} $nearest]
      }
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

# a chain of buffers from a net, named NAME_0, NAME_1 and so on; returns the last net
proc buffer_chain {net places name cell} {
  set count 0
  foreach place $places {
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $place \
      -buffer_name ${name}_$count -net_name ${name}_$count]
    lappend ::trunk_nets [$net getName]
    set net [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X] getNet]
    incr count
  }
  return $net
}

# one clock cell at a place, driven from a net, with a net of its own name on its output
proc clock_cell {cell name place input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  # the net takes a name of its own, since an extraction may read a name that is both a net and a cell as
  # the cell's
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $input
    } else {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  lassign [free_point {*}$place 0 0] x y
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# a chain of clock cells along places, named NAME_0, NAME_1 and so on; returns the last net
proc cell_chain {net places name cell} {
  set count 0
  foreach place $places {
    lappend ::trunk_nets [$net getName]
    set net [clock_cell $cell ${name}_$count $place $net]
    incr count
  }
  return $net
}

# Items {key x y weight} split into groups of at most limit weight and at most span um across, by
# halving the longer side at the weighted median, so that the groups are compact and of about equal weight.
proc split_groups {items limit {span 1e9}} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set total 0.0
  foreach item $items {
    set total [expr {$total + [lindex $item 3]}]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {max(1, int(ceil($total / $limit)))}]
  if {$count == 1 && max($width, $height) > $span} {
    set count 2
  }
  if {$count == 1} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first_count [expr {$count / 2}]
  set share [expr {$total * $first_count / $count}]
  set sum 0.0
  set middle 0
  foreach item $sorted {
    if {$middle > 0 && $sum + [lindex $item 3] / 2.0 > $share} {
      break
    }
    set sum [expr {$sum + [lindex $item 3]}]
    incr middle
  }
  set middle [expr {min(max($middle, 1), [llength $sorted] - 1)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
    [split_groups [lrange $sorted $middle end] $limit $span]]
}

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# a point moved into the spine, 40 um clear of the bank columns, and above the descriptor macro and its
# halo where it lies beside it, so that no clock cell stands in the gaps beside the descriptor
proc spine_place {place} {
  lassign $place x y
  set x [expr {min(max($x, $::spine_west + 40), $::spine_east - 40)}]
  lassign $::descriptor_box x0 y0 x1 y1
  if {$y < $y1 + 5} {
    set y [expr {$y1 + 5}]
  }
  return [list $x $y]
}

# moves the input pins of a group's items onto a new driver at the group's centre; returns the driver's
# input net
proc drive_group {group cell name place source} {
  set net [clock_cell $cell $name $place $source]
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# the input pin of a driver that stands as an item one level up
proc driver_item {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [list $iterm [microns $x] [microns $y] 1]
    }
  }
}

# A clock gate whose registers spread along the spine is cloned, one gate for each group of registers,
# and each copy stands in the middle of its own registers. With the flow's own tree a copy takes a leaf
# driver's place and drives its group directly.
set cloned 0
set gate_group $::env(CLOCK_GATE_GROUP)
foreach inst [$block getInsts] {
  if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [microns $x] [microns $y] 1]
    }
  }
  if {[llength $loads] <= $gate_group} {
    continue
  }
  set groups [split_groups $loads $gate_group $::env(CLOCK_GATE_SPAN)]
  set name [$inst getName]
  set index 0
  foreach members $groups {
    lassign [group_centre $members] group_x group_y
    if {$index == 0} {
      $inst setLocation [$block micronsToDbu $group_x] [$block micronsToDbu $group_y]
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy$index]
    set net [odb::dbNet_create $block ${name}_gclk$index]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [$block micronsToDbu $group_x] [$block micronsToDbu $group_y]
    $copy setPlacementStatus PLACED
    incr cloned
    incr index
  }
}
global_connect
detailed_placement
puts "clock: $cloned clock gate copies"

# Trunks of the fast clocks: from the OCC at the south-west corner east along the south band and up the
# spine to the middle of the clock's sinks, one trunk cell every CLOCK_TRUNK_STEP um at most and the
# first at the OCC. A forked trunk ends there and forks again in the middle of each half, so that legs of
# equal length end in taps at the centres of equal parts of the sinks and arrive together. Inverting
# trunk cells come in an even number on every path from the OCC to a tap.
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set inverting [regexp {__(clk)?inv_} $trunk_cell]
set step $::env(CLOCK_TRUNK_STEP)
set ::trunk_nets {}
set ::band_taps {}
set tap_nets {}

proc path_length {points} {
  set total 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] xa ya
    lassign [lindex $points $index] xb yb
    set total [expr {$total + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $total
}

# places of count cells along a path, the first at its start and the last at its end
proc spread_places {points count} {
  if {$count == 1} {
    return [list [lindex $points end]]
  }
  set step [expr {max(1.0, [path_length $points] / ($count - 1)) + 0.001}]
  set places [path_places $points $step]
  if {[llength $places] != $count} {
    error "trunk: $count cells asked along [format %.0f [path_length $points]] um, [llength $places] placed"
  }
  return $places
}

# sinks sorted from south to north, cut into parts of equal weight, a clock gate counting for the
# registers behind it
proc weighted_parts {sinks parts} {
  set sinks [lsort -real -index 2 $sinks]
  set total 0
  foreach sink $sinks {
    incr total [sink_weight [lindex $sink 0]]
  }
  set result {}
  set part {}
  set count 0
  foreach sink $sinks {
    lappend part $sink
    incr count [sink_weight [lindex $sink 0]]
    if {[llength $result] < $parts - 1 && $count * $parts >= $total * ([llength $result] + 1)} {
      lappend result $part
      set part {}
    }
  }
  lappend result $part
  return $result
}

# Legs of a forked trunk along the spine at x: from y to the middle of each half of the tap positions,
# forking again until each leg ends in a tap. Each level's legs hold the same number of cells, so the
# taps arrive together. Returns the tap nets from south to north.
proc fork_legs {net x y tap_ys counts name} {
  if {![llength $counts]} {
    return [list $net]
  }
  set half [expr {[llength $tap_ys] / 2}]
  set taps {}
  foreach part [list [lrange $tap_ys 0 [expr {$half - 1}]] [lrange $tap_ys $half end]] side {s n} {
    set end_y [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set places [lrange [spread_places [list [list $x $y] [list $x $end_y]] [expr {[lindex $counts 0] + 1}]] 1 end]
    set leg [cell_chain $net $places ${name}$side $::env(CLOCK_TRUNK_CELL)]
    lappend ::trunk_nets [$net getName]
    set taps [concat $taps [fork_legs $leg $x $end_y $part [lrange $counts 1 end] ${name}${side}_]]
  }
  return $taps
}

# cells on each level of legs: the longer leg of the level at the trunk step
proc leg_counts {y tap_ys step} {
  if {[llength $tap_ys] < 2} {
    return {}
  }
  set half [expr {[llength $tap_ys] / 2}]
  set parts [list [lrange $tap_ys 0 [expr {$half - 1}]] [lrange $tap_ys $half end]]
  set ends [lmap part $parts {expr {([lindex $part 0] + [lindex $part end]) / 2.0}}]
  set length [tcl::mathfunc::max {*}[lmap end_y $ends {expr {abs($end_y - $y)}}]]
  set below [leg_counts [lindex $ends 0] [lindex $parts 0] $step]
  return [concat [expr {max(1, int(ceil($length / $step)))}] $below]
}

foreach {clock root offset legs} $::env(CLOCK_TRUNKS) {
  set root_inst [$block findInst $root]
  set net [[$root_inst findITerm X] getNet]
  lassign [$root_inst getLocation] x y
  set root_x [microns $x]
  set root_y [microns $y]
  # Spare flops weigh nothing in the split into parts, so that the taps stand where the design's own
  # sinks put them. Each joins the part whose span holds it.
  set sinks {}
  set spares {}
  set band_sinks {}
  set band_box [expr {[dict exists $::env(CLOCK_BAND_LEGS) $clock] ? [dict get $::env(CLOCK_BAND_LEGS) $clock] : {}}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [list $iterm {*}[sink_place $iterm]]
    set inst [$iterm getInst]
    # the port gates that stand in the band are named, since a gate is placed beside its pin only later
    set band_member [expr {[macro_gate_pin $inst] ne "" ? [$inst getName] in $::env(CLOCK_BAND_GATES)
      : [llength $band_box] && ![[$inst getMaster] isBlock] && [in_box {*}[lrange $sink 1 2] $band_box]}]
    if {$band_member} {
      lappend band_sinks $sink
    } elseif {[string match $::env(SPARE_PREFIX)* [[$iterm getInst] getName]]} {
      lappend spares $sink
    } else {
      lappend sinks $sink
    }
  }
  set parts [weighted_parts $sinks $legs]
  set tap_ys [lmap part $parts {lindex [sink_centre $part] 1}]
  set centre_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys end]) / 2.0}]
  set corner [lane_point $lanes south $root_x $root_y $offset]
  set turn [lane_point $lanes spine {*}$corner $offset]
  set end [list [lindex $turn 0] $centre_y]
  set trunk_path [list [list $root_x $root_y] $corner $turn $end]
  set trunk_count [expr {int(ceil([path_length $trunk_path] / $step)) + 1}]
  if {$::env(CLOCK_FORK) eq "flat"} {
    # one fork drives every leg
    set length [tcl::mathfunc::max {*}[lmap tap_y $tap_ys {expr {abs($tap_y - $centre_y)}}]]
    set counts [expr {[llength $tap_ys] > 1 ? max(1, int(ceil($length / $step))) : {}}]
  } else {
    set counts [leg_counts $centre_y $tap_ys $step]
  }
  # an odd count of inversions takes one cell off while the spacing stays within a tenth over the step
  if {$inverting && ($trunk_count + [tcl::mathop::+ 0 {*}$counts]) % 2} {
    if {$trunk_count > 2 && [path_length $trunk_path] / ($trunk_count - 2) <= 1.1 * $step} {
      incr trunk_count -1
    } else {
      incr trunk_count
    }
  }
  set net [cell_chain $net [spread_places $trunk_path $trunk_count] ${clock}_trunk $trunk_cell]
  if {$::env(CLOCK_FORK) eq "flat" && [llength $tap_ys] > 1} {
    set taps {}
    set index 0
    foreach tap_y $tap_ys {
      set places [lrange [spread_places [list $end [list [lindex $end 0] $tap_y]] [expr {$counts + 1}]] 1 end]
      lappend taps [cell_chain $net $places ${clock}_trunk_$index $trunk_cell]
      incr index
    }
    lappend ::trunk_nets [$net getName]
  } else {
    set taps [fork_legs $net [lindex $end 0] $centre_y $tap_ys $counts ${clock}_trunk_]
  }
  foreach part $parts tap $taps {
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
  }
  foreach spare $spares {
    set spare_y [lindex $spare 2]
    set nearest {}
    foreach part $parts tap $taps tap_y $tap_ys {
      set ys [lmap sink $part {lindex $sink 2}]
      set gap [expr {max(0, [tcl::mathfunc::min {*}$ys] - $spare_y, $spare_y - [tcl::mathfunc::max {*}$ys])}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]
          || ($gap == [lindex $nearest 0] && abs($tap_y - $spare_y) < [lindex $nearest 1])} {
        set nearest [list $gap [expr {abs($tap_y - $spare_y)}] $tap]
      }
    }
    [lindex $spare 0] disconnect
    [lindex $spare 0] connect [lindex $nearest 2]
  }
  puts "clock: $clock trunk of $trunk_count cells to ([format %.0f [lindex $end 0]], [format %.0f $centre_y]), legs of [join $counts /] cells to $legs tap(s)"

  # The sinks in the south band east of the descriptor, the egress of slice 0 and the read gates of bank 1
  # slice 0 and of the descriptor among them, take a leg of their own from the OCC. It runs along the
  # south lane under the descriptor, so that no branch of theirs crosses the east gap, where global
  # routing is over capacity and a clock wire's length moved from one layout to the next. The leg has as
  # many inversions as the trunk to a tap.
  if {[llength $band_sinks]} {
    lassign [dict get $lanes south] - lane_y
    set lane_y [expr {$lane_y + $offset}]
    lassign $::descriptor_box x0 y0 x1 y1
    lassign [sink_centre $band_sinks] band_x band_y
    set band_count [expr {$trunk_count + [tcl::mathop::+ 0 {*}$counts]}]
    if {$band_count < 4} {
      error "clock: the band leg of $clock needs at least 4 cells, $band_count asked"
    }
    # a small buffer at the OCC keeps the leg's load off the trunk
    set root_net [[$root_inst findITerm X] getNet]
    set start [clock_cell $::env(CLOCK_BAND_FIRST_CELL) ${clock}_band_start [list [expr {$root_x + 10}] $root_y] $root_net]
    lappend ::trunk_nets [$root_net getName]
    set places [list [list [expr {$root_x + 20}] $lane_y] [list [expr {$::spine_west - 15}] $lane_y] \
      [list [expr {$x1 + 5}] $lane_y] [list $band_x [expr {max($lane_y, $band_y)}]]]
    while {[llength $places] < $band_count} {
      set places [linsert $places end-1 [lindex $places end]]
    }
    set band_tap [cell_chain $start $places ${clock}_trunk_band $trunk_cell]
    foreach sink $band_sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $band_tap
    }
    lappend tap_nets [$band_tap getName]
    lappend ::band_taps $clock [$band_tap getName]
    puts "clock: $clock band leg of $band_count cells to ([format %.0f $band_x], [format %.0f $band_y]) for [llength $band_sinks] sinks"
  }
}

# the register clock: a buffer trunk to its tap, with the tree builder below
set buffer_tap_nets {}
foreach {clock root offset buffer_step} $::env(CLOCK_BUFFER_TRUNKS) {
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
  set corner [lane_point $lanes south $root_x $root_y $offset]
  set turn [lane_point $lanes spine {*}$corner $offset]
  set end [list [lindex $turn 0] $centre_y]
  set net [buffer_chain $net [path_places [list [list $root_x $root_y] $corner $turn $end] $buffer_step] \
    ${clock}_trunk $::env(CLOCK_PORT_CELL)]
  lappend buffer_tap_nets [$net getName]
}
global_connect
detailed_placement

# the trunks stay on met3 for horizontal legs and met4 for vertical ones, with a rule of their own if set
foreach net [concat $::trunk_nets $tap_nets $buffer_tap_nets] {
  set_net_routing -layers met3-met4 [get_nets $net]
}
if {$::env(CLOCK_TRUNK_RULE) ne ""} {
  create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_RULE) -spacing $::env(CLOCK_TRUNK_RULE)
  foreach net [concat $::trunk_nets $tap_nets $buffer_tap_nets] {
    assign_ndr -ndr clock_trunk -net $net
  }
}

# Tree below each tap of a fast clock, built from the sinks up. Registers and latches are gathered into
# leaf groups under one leaf buffer each, and clock gates stand in a leaf buffer's place. Leaf buffers and
# gates are gathered under branch inverters, and those under upper inverters, each at the centre of its
# loads. Pairs of inverter levels are added until the tap drives few enough, so every sink sees an even
# number of inversions below the tap. CLOCK_TREE_FANOUT gives the registers of a leaf, the loads of a
# branch inverter, of an upper inverter and of the tap.
lassign $::env(CLOCK_TREE_FANOUT) leaf_limit branch_limit upper_limit tap_limit
set leaf_cell $::env(CLOCK_LEAF_CELL)
set branch_cell $::env(CLOCK_BRANCH_CELL)
set builder_nets {}
if {$::env(CLOCK_TAP_TREE) eq "builder"} {
  set builder_nets $tap_nets
  set tap_nets {}
}
# An upper inverter whose loads lie in a channel stands at the channel's mouth in the spine, so that the
# tap's own net stays short and its other sinks do not wait for the wire into the channel. One whose loads
# lie in a band beside the descriptor stands halfway between the tap and its loads, sharing the long wire
# with the tap. Groups in the spine keep their places at the centre of their loads.
proc tap_side {place tap_place} {
  lassign $place x y
  lassign $tap_place tap_x tap_y
  lassign $::descriptor_box x0 y0 x1 y1
  if {$x > $::spine_west && $x < $::spine_east} {
    return $place
  }
  if {$y > $y1} {
    return [list [expr {$x < $::spine_west ? $::spine_west + 10 : $::spine_east - 20}] $y]
  }
  return [list [expr {($x + $tap_x) / 2}] [expr {($y + $tap_y) / 2}]]
}

foreach tap_net $tap_nets {
  set tap [$block findNet $tap_net]
  set tap_name [[[$tap getFirstOutput] getInst] getName]
  lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
  set tap_place [list [microns $tap_x] [microns $tap_y]]
  # clk_core_trunk_s_n_0 gives clk_core_branch_s_n, clk_core_trunk_2_0 gives clk_core_branch_2
  regsub {_trunk(_[a-z0-9_]+)?_[0-9]+$} $tap_name {_branch\1} tree_name
  regsub {_branch} $tree_name {_leaf} leaf_name
  set registers {}
  set spares {}
  set gates {}
  set macros {}
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set gate_pin [macro_gate_pin $inst]
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      lappend spares [list $iterm [microns $x] [microns $y] 1]
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend macros [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] 1]
    } elseif {$gate_pin ne ""} {
      set box [$gate_pin getBBox]
      lappend macros [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] 1 $inst]
    } elseif {[regexp {dlclkp} [[$inst getMaster] getName]]} {
      lappend gates [list $iterm [microns $x] [microns $y] 1]
    } else {
      lappend registers [list $iterm [microns $x] [microns $y] 1]
    }
  }
  # Spare flops join a leaf once the leaves are formed, so that they change no group of the design's own
  # sinks. A spare within half a leaf's span of a leaf buffer takes that buffer, and the others get leaves
  # of their own on the nearest branch inverter.
  if {![llength $registers]} {
    set registers $spares
    set spares {}
  }
  set level_items $gates
  set count 0
  set leaf_nets {}
  foreach group [split_groups $registers $leaf_limit $::env(CLOCK_LEAF_SPAN)] {
    set name ${leaf_name}_$count
    lappend leaf_nets [list [drive_group $group $leaf_cell $name [group_centre $group] $tap] {*}[group_centre $group]]
    lappend level_items [driver_item $name]
    incr count
  }
  set far_spares {}
  foreach spare $spares {
    lassign $spare iterm spare_x spare_y
    set nearest {}
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $spare_x) + abs($leaf_y - $spare_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf_net]
      }
    }
    if {[lindex $nearest 0] <= $::env(CLOCK_LEAF_SPAN) / 2.0} {
      $iterm disconnect
      $iterm connect [lindex $nearest 1]
    } else {
      lappend far_spares $spare
    }
  }
  set leaves $count
  # SRAM clock pins, CLOCK_MACRO_LOADS to a branch. A pin's port gate, or its leaf buffer where it has no
  # gate, stands beside it, and the branch inverter inside the spine, clear of the descriptor and the gaps
  # beside it, drives the long wires. A gate so stands where the leaf buffer stood, and the pin keeps the
  # same branch inverter.
  set macro_items {}
  set macro_places {}
  set macro_gates 0
  foreach group [expr {[llength $macros] ? [split_groups $macros $::env(CLOCK_MACRO_LOADS)] : {}}] {
    set items {}
    foreach macro $group {
      set gate [lindex $macro 4]
      if {$gate ne ""} {
        lassign [free_point {*}[lrange $macro 1 2] 0 0] x y
        $gate setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
        $gate setPlacementStatus PLACED
        lappend items [list [$gate findITerm CLK] $x $y 1]
        incr macro_gates
        continue
      }
      set name ${leaf_name}_$count
      drive_group [list $macro] $leaf_cell $name [lrange $macro 1 2] $tap
      lappend items [driver_item $name]
      incr count
    }
    lappend macro_items $items
    # A band leg's SRAM branch stays in the band, halfway between the tap and its gate. Beside the gate it
    # would take the small opening at the descriptor's east edge and push that row's tap out of reach.
    if {[string match *_trunk_band_* $tap_name]} {
      lassign [group_centre $group] x y
      lassign $tap_place tap_um_x tap_um_y
      lappend macro_places [free_point [expr {($x + $tap_um_x) / 2}] [expr {($y + $tap_um_y) / 2}] 0 0]
    } else {
      lappend macro_places [spine_place [group_centre $group]]
    }
  }
  set leaf_count $count
  # inverter levels in pairs; the SRAM leaves form branches of their own on the first level
  set branch_nets {}
  set level 0
  while {$level == 0 || $level % 2 || [llength $level_items] > $tap_limit} {
    set next {}
    set count 0
    if {$level == 0} {
      set groups [split_groups $level_items $branch_limit $::env(CLOCK_BRANCH_SPAN)]
    } else {
      # A branch farther than CLOCK_UPPER_REACH from the tap gets an upper inverter of its own, so that
      # its long wire does not delay the branches that would share that inverter.
      set far {}
      set near {}
      foreach item $level_items {
        lassign $tap_place tap_x tap_y
        set distance [expr {abs([lindex $item 1] - $tap_x) + abs([lindex $item 2] - $tap_y)}]
        if {$level == 1 && $distance > $::env(CLOCK_UPPER_REACH)} {
          lappend far [list $item]
        } else {
          lappend near $item
        }
      }
      # One more load on each upper inverter keeps the tap within its limit, where two more levels of
      # inverters would add about 0.5 ns to every sink of the tap.
      set limit $upper_limit
      set room [expr {$tap_limit - [llength $far]}]
      if {$level == 1 && $room > 0 && ceil(double([llength $near]) / $upper_limit) > $room} {
        set limit [expr {int(ceil(double([llength $near]) / $room))}]
      }
      set groups [concat [expr {[llength $near] ? [split_groups $near $limit] : {}}] $far]
    }
    set places [lmap group $groups {group_centre $group}]
    if {$level == 0} {
      set groups [concat $groups $macro_items]
      set places [concat $places $macro_places]
    } else {
      set places [lmap place $places {tap_side $place $tap_place}]
    }
    set register_branches [expr {[llength $groups] - ($level == 0 ? [llength $macro_items] : 0)}]
    foreach group $groups place $places {
      set name ${tree_name}_${level}_$count
      set branch_net [drive_group $group $branch_cell $name $place $tap]
      if {$level == 0 && $count < $register_branches} {
        lappend branch_nets [list $branch_net {*}$place]
      }
      lappend next [driver_item $name]
      incr count
    }
    puts "clock: $tap_name level $level has $count inverters"
    set level_items $next
    incr level
  }
  set spare_leaves 0
  foreach group [expr {[llength $far_spares] ? [split_groups $far_spares $leaf_limit $::env(CLOCK_LEAF_SPAN)] : {}}] {
    lassign [group_centre $group] group_x group_y
    set nearest {}
    foreach branch $branch_nets {
      lassign $branch branch_net branch_x branch_y
      set distance [expr {abs($branch_x - $group_x) + abs($branch_y - $group_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $branch_net]
      }
    }
    drive_group $group $leaf_cell ${leaf_name}_$leaf_count [list $group_x $group_y] [lindex $nearest 1]
    incr leaf_count
    incr spare_leaves
  }
  puts "clock: $tap_name drives [llength $level_items] inverters over $level levels, $leaves register leaves, [llength $macros] SRAM pins ($macro_gates behind port gates), [llength $gates] clock gates, [llength $spares] spare flops, $spare_leaves spare leaves"
}
global_connect
detailed_placement

# the register clock's tree, and the trees behind its clock gates
set gated_nets {}
foreach net_name [concat $builder_nets $buffer_tap_nets] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {dlclkp} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
estimate_parasitics -placement
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -max_skew $::env(CLOCK_MAX_SKEW) {*}$::env(CLOCK_TREE_ARGS) \
    -buf_list $::env(CLOCK_TREE_CELLS) -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none
}
clock_tree_synthesis -clk_nets [concat $builder_nets $buffer_tap_nets] -max_skew $::env(CLOCK_MAX_SKEW) {*}$::env(CLOCK_TREE_ARGS) \
  -buf_list $::env(CLOCK_TREE_CELLS) -root_buf $::env(CLOCK_PORT_CELL) -max_slew $::env(CLOCK_MAX_SLEW) -apply_ndr none

# Each clock port drives one buffer, which feeds the OCC's clock select, enable latch and control
# registers, so that the raw clock passes a single stage before the OCC.
foreach port {clk_core clk_eth clk_reg clk_scan} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set place [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {[$box yMax] + 2000}]]]
  insert_buffer -buffer_cell $::env(CLOCK_PORT_CELL) -net [[$bterm getNet] getName] -location $place \
    -buffer_name ${port}_port -net_name ${port}_port
}

global_connect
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

# Clock cells below the taps take the smallest size of their kind at which every clock pin behind them
# keeps CLOCK_SIZE_SLEW at the slow corner and no sink behind them arrives late (late_sinks). Clock gates
# and leaf buffers go first, then the branch and upper inverters, level by level, so that each driver is
# sized against the input pins of the cells that it drives as they end up.
proc clock_cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {dlclkp} $master]} {
    return gate
  }
  if {[regexp {_leaf_} $name] && [regexp {clkbuf} $master]} {
    return leaf
  }
  if {[regexp {_branch(_[a-z0-9]+)*_([0-9]+)_[0-9]+$} $name -> - level] && [regexp {clkinv} $master]} {
    return branch$level
  }
  return {}
}

# the clock pins behind a cell, through the clock cells below it
proc pins_behind {inst} {
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set pins {}
  set sinks {}
  if {$output eq "" || $output eq "NULL"} {
    return [list $pins $sinks]
  }
  foreach load [$output getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$load getName]]]
    lappend pins $pin
    set load_inst [$load getInst]
    if {[clock_cell_kind $load_inst] ne "" && [[$load getMTerm] getName] in {A CLK}} {
      lassign [pins_behind $load_inst] below_pins below_sinks
      set pins [concat $pins $below_pins]
      set sinks [concat $sinks $below_sinks]
    } else {
      lappend sinks $pin
    }
  }
  return [list $pins $sinks]
}

proc worst_of {pins property} {
  set worst 0.0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Sinks that arrive later than their clock's latest sink did before sizing, or more than CLOCK_SIZE_DELAY
# later than they did themselves. The placement estimate puts the latest sinks a little later than the
# routed tree does, so the clock's latest alone would let the others slip up to it and widen the skew.
proc late_sinks {sinks} {
  set late 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {![dict exists $::latest_of $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [dict get $::latest_of $name]
        || $arrival > [dict get $::arrival_of $name] + $::env(CLOCK_SIZE_DELAY)} {
      incr late
    }
  }
  return $late
}

# A band leg is shorter than the trunk to the other taps, and its sinks lie close together, so they
# arrive early. Clock delay cells go in ahead of the leg's last cell, one at a time and each the one that
# brings the mean arrival of the leg's sinks nearest to CLOCK_BAND_OFFSET ns after that of the clock's
# other sinks, until they are within CLOCK_BAND_TOLERANCE ns of it. The offset makes up for the placement
# estimate, which puts the leg's sinks later against the others than the routed tree does.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

foreach {clock band_net} $::band_taps {
  set driver [[[$block findNet $band_net] getFirstOutput] getInst]
  set band_pins [lindex [pins_behind $driver] 1]
  set band_names [lmap pin $band_pins {get_full_name $pin}]
  set other_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] ni $band_names} {
      lappend other_pins $pin
    }
  }
  set last_input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  set place [list [expr {[microns $x] - 10}] [microns $y]]
  set added 0
  while {$added < $::env(CLOCK_BAND_DELAYS)} {
    set early [expr {[mean_arrival $other_pins] + $::env(CLOCK_BAND_OFFSET) - [mean_arrival $band_pins]}]
    if {$early <= $::env(CLOCK_BAND_TOLERANCE)} {
      break
    }
    set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_BAND_DELAY_CELLS) 0] -net [$last_input getName] \
      -location $place -buffer_name ${clock}_band_delay_$added -net_name ${clock}_band_delay_$added]
    set name [get_full_name $buffer]
    estimate_parasitics -placement
    set best {}
    foreach cell $::env(CLOCK_BAND_DELAY_CELLS) {
      replace_cell [get_cells $name] $cell
      set gap [expr {abs([mean_arrival $other_pins] + $::env(CLOCK_BAND_OFFSET) - [mean_arrival $band_pins])}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $cell]
      }
    }
    replace_cell [get_cells $name] [lindex $best 1]
    puts "clock: $clock band leg $early ns early, takes [lindex $best 1]"
    set last_input [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
    incr added
  }
  puts "clock: $clock band leg sinks [format %.3f [mean_arrival $band_pins]] ns, others [format %.3f [mean_arrival $other_pins]] ns, $added delay cells"
}
if {[llength $::band_taps]} {
  detailed_placement
  estimate_parasitics -placement
}

set size_kinds $::env(CLOCK_SIZE_KINDS)
set resized [dict create]
if {[llength $size_kinds]} {
  set ::latest_of [dict create]
  set ::arrival_of [dict create]
  foreach clock [lreverse $::env(CLOCK_PORTS)] {
    set clock_sinks [all_registers -clock $clock -clock_pins]
    set latest_arrival [worst_of $clock_sinks arrival_max_rise]
    puts "clock: $clock latest sink before sizing [format %.3f $latest_arrival] ns"
    foreach pin $clock_sinks {
      dict set ::latest_of [get_full_name $pin] $latest_arrival
      dict set ::arrival_of [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  foreach kind $size_kinds {
    set sizes $::env(CLOCK_SIZES_[string toupper [string trimright $kind 0123456789]])
    foreach inst [$block getInsts] {
      if {[clock_cell_kind $inst] ne $kind} {
        continue
      }
      lassign [pins_behind $inst] pins sinks
      # Cells with an SRAM clock pin behind them keep their size, so that a port gate and its branch
      # inverter stay as strong as the leaf buffer and inverter that release 1.3 timed the macros with.
      # Smaller siblings on a shared upper inverter still move the pin a little earlier.
      if {[lsearch -glob [lmap pin $sinks {get_full_name $pin}] *u_macro/clk*] >= 0} {
        continue
      }
      set before [[$inst getMaster] getName]
      foreach size $sizes {
        if {$size eq $before} {
          break
        }
        replace_cell [get_cells [$inst getName]] $size
        if {[worst_of $pins slew_max] <= $::env(CLOCK_SIZE_SLEW) && [late_sinks $sinks] == 0} {
          dict incr resized "$kind $before $size"
          break
        }
        replace_cell [get_cells [$inst getName]] $before
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {change count} $resized {
  puts "clock: resized $count $change"
}

# A leaf whose registers all arrive more than CLOCK_BALANCE_SKEW before their clock's latest sink, such as
# the lone last-cycle register of a port beside a tap, takes a clock delay cell in its place: the first of
# CLOCK_BALANCE_CELLS that brings them within that skew, or else the slowest that keeps them ahead of the
# latest sink. The cell's own delay stays within CLOCK_BALANCE_LEAF_DELAY and the slew at its registers
# within CLOCK_SIZE_SLEW.
proc earliest_of {pins} {
  set earliest 1e30
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value < $earliest} {
      set earliest $value
    }
  }
  return $earliest
}

set balanced [dict create]
set early_leaves 0
if {[llength $size_kinds] && [llength $::env(CLOCK_BALANCE_CELLS)]} {
  foreach inst [$block getInsts] {
    if {[clock_cell_kind $inst] ne "leaf"} {
      continue
    }
    lassign [pins_behind $inst] pins sinks
    set names [lmap pin $sinks {get_full_name $pin}]
    if {![llength $names] || [lsearch -glob $names *u_macro/clk*] >= 0 || ![dict exists $::latest_of [lindex $names 0]]} {
      continue
    }
    set latest [dict get $::latest_of [lindex $names 0]]
    set target [expr {$latest - $::env(CLOCK_BALANCE_SKEW)}]
    if {[earliest_of $sinks] >= $target} {
      continue
    }
    incr early_leaves
    set input [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/A]
    set before [[$inst getMaster] getName]
    set kept $before
    foreach cell $::env(CLOCK_BALANCE_CELLS) {
      replace_cell [get_cells [$inst getName]] $cell
      if {[worst_of $sinks arrival_max_rise] > $latest || [worst_of $pins slew_max] > $::env(CLOCK_SIZE_SLEW)
          || [worst_of $sinks arrival_max_rise] - [get_property $input arrival_max_rise] > $::env(CLOCK_BALANCE_LEAF_DELAY)} {
        break
      }
      set kept $cell
      if {[earliest_of $sinks] >= $target} {
        break
      }
    }
    replace_cell [get_cells [$inst getName]] $kept
    if {$kept ne $before} {
      dict incr balanced "$before $kept"
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $early_leaves leaves with every register more than $::env(CLOCK_BALANCE_SKEW) ns ahead of the latest sink"
dict for {change count} $balanced {
  puts "clock: balanced $count leaves $change"
}

report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt
report_check_types -max_slew -violators > $reports/clock_tree_slew.txt
report_clock_slacks

save_stage
