source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

proc dbu {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

# cell area of the spine
set core [$block getCoreArea]
set spine_west [microns [$core xMin]]
set spine_east [microns [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {u_bank0_} [$inst getName]]} {
    set spine_west [expr {max($spine_west, [microns [$box xMax]])}]
  } elseif {[regexp {u_bank1_} [$inst getName]]} {
    set spine_east [expr {min($spine_east, [microns [$box xMin]])}]
  } else {
    set descriptor_top [microns [$box yMax]]
  }
}
set ::spine [list [expr {$spine_west + $halo}] [expr {$descriptor_top + $::env(DESCRIPTOR_CLEARANCE)}] \
  [expr {$spine_east - $halo}] [expr {[microns [$core yMax]] - 3}]]

# the openings for cells in the columns and gaps, where loads beside macro pins stand
set ::openings [concat $::env(CELL_OPENINGS) $::env(ROW_OPENINGS)]
set middle [expr {($spine_west + $spine_east) / 2}]

# rows and their fixed cells
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A place in the spine off the clock lanes, or in an opening for cells where the point lies in one. The
# area that it stands in is kept for the search of free sites.
proc cell_place {x y width} {
  set ::area $::spine
  foreach opening $::openings {
    lassign $opening x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set ::area [list $x0 $y0 $x1 [expr {$y1 - 3}]]
      return [list [expr {min($x, $x1 - $width)}] $y]
    }
  }
  lassign $::area x0 y0 x1 y1
  set x [expr {min(max($x, $x0), $x1 - $width)}]
  set y [expr {min(max($y, $y0), $y1)}]
  lassign $::lanes lane_west lane_east
  if {$x + $width > $lane_west && $x < $lane_east} {
    set x [expr {$x + $width / 2 < ($lane_west + $lane_east) / 2 ? $lane_west - $width : $lane_east}]
  }
  return [list $x $y]
}

proc move_inst {inst place} {
  lassign [cell_place {*}$place [microns [[$inst getMaster] getWidth]]] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# nearest free sites to a place
proc free_sites {inst place} {
  set width [[$inst getMaster] getWidth]
  lassign [cell_place {*}$place [microns $width]] x y
  set x [dbu $x]
  set y [dbu $y]
  lassign $::area area_west - area_east
  lassign $::lanes lane_west lane_east
  set nearby {}
  foreach row $::rows {
    lassign $row row_west row_south row_east
    if {$x >= $row_west && $x < $row_east} {
      lappend nearby [list [expr {abs($row_south - $y)}] {*}$row]
    }
  }
  foreach row [lrange [lsort -integer -index 0 $nearby] 0 9] {
    lassign $row - row_west row_south row_east row_north orient step
    set start [expr {$row_west + ($x - $row_west) / $step * $step}]
    for {set shift 0} {$shift < 400} {incr shift} {
      set left [expr {$start + ($shift % 2 ? -1 : 1) * (($shift + 1) / 2) * $step}]
      set right [expr {$left + $width}]
      if {$left < max($row_west, [dbu $area_west]) || $right > min($row_east, [dbu $area_east])
          || ($right > [dbu $lane_west] && $left < [dbu $lane_east])} {
        continue
      }
      set free 1
      foreach span [expr {[dict exists $::taken $row_south] ? [dict get $::taken $row_south] : {}}] {
        if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend ::taken $row_south [list $left $right]
        return [list $left $row_south $orient]
      }
    }
  }
  error "resets: no free sites for [$inst getName] near $place"
}

# One buffer driven from a net, with a net of its own name on its output. It takes free sites and is
# made FIRM, because the legalizers of the later stages pushed buffers left PLACED into the clock lanes.
proc reset_buffer {cell name place input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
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
  lassign [free_sites $inst $place] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::tree_insts $inst
  lappend ::tree_nets $output
  return $output
}

# Items {object x y} cut into regions of at most limit items and span um across. A full group is halved
# at the median of its longer side. A sparse one parts at its widest gap there, so that a lone register
# at the far edge of a bank column keeps a region of its own.
proc regions {items limit span} {
  set count [llength $items]
  if {$count < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && max($width, $height) <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  if {$count > $limit} {
    set parts [expr {int(ceil(double($count) / $limit))}]
    set cut [expr {$count * ($parts / 2) / $parts}]
  } else {
    set cut 1
    set widest -1.0
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  return [concat [regions [lrange $sorted 0 $cut-1] $limit $span] [regions [lrange $sorted $cut end] $limit $span]]
}

proc centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

proc reset_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

# The test mux of a synchronizer: the cell behind one of its registers whose output reaches reset pins.
# Returns the register, the mux and the mux's output net.
proc test_mux {sync} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${sync}.* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        foreach mux_output [[$load getInst] getITerms] {
          if {![$mux_output isOutputSignal] || [$mux_output getNet] eq "NULL"} {
            continue
          }
          foreach pin [[$mux_output getNet] getITerms] {
            if {[reset_pin $pin]} {
              return [list $inst [$load getInst] [$mux_output getNet]]
            }
          }
        }
      }
    }
  }
  error "resets: no test mux behind $sync drives a reset pin"
}

set ::tree_insts {}
set ::tree_nets {}
set trunk_nets {}
set trees [expr {[info exists ::env(RESET_TREES)] ? $::env(RESET_TREES) : {}}]
if {[llength $trees]} {
  # clock lanes with their clearance
  set offsets [concat [lmap {clock root offset legs} $::env(CLOCK_TRUNKS) {set offset}] \
    [lmap {clock root offset step} $::env(CLOCK_BUFFER_TRUNKS) {set offset}]]
  set ::lanes [list [expr {$middle + [tcl::mathfunc::min {*}$offsets] - $::env(RESET_LANE_CLEARANCE)}] \
    [expr {$middle + [tcl::mathfunc::max {*}$offsets] + $::env(RESET_LANE_CLEARANCE)}]]
  set trunk_cell $::env(RESET_TRUNK_CELL)
  set branch_cell $::env(RESET_BRANCH_CELL)
  set branch_width [microns [[[ord::get_db] findMaster $branch_cell] getWidth]]
  set step $::env(RESET_TRUNK_STEP)
}

foreach {name sync offset} $trees {
  lassign [test_mux $sync] sync_reg mux root_net
  set lane [expr {$middle + $offset}]

  # regions of reset loads
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [microns $x] [microns $y]]
  }
  set groups [regions $loads $::env(RESET_REGION_SIZE) $::env(RESET_REGION_SPAN)]
  set places [lmap group $groups {cell_place {*}[centre $group] $branch_width}]
  set ys [lmap place $places {lindex $place 1}]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]

  # The root stands halfway along the regions, on the lane where they stretch over more than a trunk
  # step and among them where they do not, and the trunk runs both ways from it with a buffer at most a
  # step apart. The synchronizer and its mux move beside the root, so that the release leaves on the
  # trunk at once.
  set root_y [expr {($south + $north) / 2}]
  if {$north - $south > $step} {
    set root_x $lane
  } else {
    set root_x [lindex [centre $loads] 0]
  }
  foreach inst [$block getInsts] {
    if {[string match ${sync}.* [$inst getName]]} {
      move_inst $inst [list [expr {$root_x - 30}] $root_y]
    }
  }
  move_inst $mux [list [expr {$root_x - 15}] $root_y]
  set trunk_ys [list $root_y]
  set depths 1
  set trunk [list [reset_buffer $trunk_cell reset_${name}_trunk_0 [list $root_x $root_y] $root_net]]
  foreach side {n s} direction {1 -1} end [list $north $south] {
    set net [lindex $trunk 0]
    set y $root_y
    set index 1
    while {abs($end - $y) > $step / 2.0} {
      set y [expr {$direction > 0 ? min($y + $step, $end) : max($y - $step, $end)}]
      set net [reset_buffer $trunk_cell reset_${name}_trunk_$side$index [list $lane $y] $net]
      lappend trunk $net
      lappend trunk_ys $y
      incr index
      lappend depths $index
    }
  }
  set trunk_nets [concat $trunk_nets $trunk]

  # Each region hangs on the nearest trunk buffer. Where that buffer would drive more than
  # RESET_TAP_FANOUT regions, taps at the centres of groups of them keep its net to a few stubs.
  set members [dict create]
  foreach group $groups place $places {
    set nearest 0
    for {set index 1} {$index < [llength $trunk_ys]} {incr index} {
      if {abs([lindex $trunk_ys $index] - [lindex $place 1]) < abs([lindex $trunk_ys $nearest] - [lindex $place 1])} {
        set nearest $index
      }
    }
    dict lappend members $nearest [list $group {*}$place]
  }
  set count 0
  set taps 0
  set levels 0
  dict for {index attached} $members {
    set sources [list [list [lindex $trunk $index] $attached]]
    set depth [lindex $depths $index]
    if {[llength $attached] > $::env(RESET_TAP_FANOUT)} {
      set sources {}
      foreach part [regions $attached $::env(RESET_TAP_FANOUT) 1e9] {
        set tap [reset_buffer $branch_cell reset_${name}_tap_$taps [cell_place {*}[centre $part] $branch_width] \
          [lindex $trunk $index]]
        lappend sources [list $tap $part]
        incr taps
      }
      incr depth
    }
    set levels [expr {max($levels, $depth + 1)}]
    foreach source $sources {
      lassign $source net part
      foreach region $part {
        lassign $region group x y
        # a region out of the spine, such as a read port's register at the outer edge of a column,
        # drives its long wire with the trunk cell
        set reach [tcl::mathfunc::max {*}[lmap item $group {expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}}]]
        set cell [expr {$reach > $::env(RESET_REGION_SPAN) ? $trunk_cell : $branch_cell}]
        set branch [reset_buffer $cell reset_${name}_branch_$count [list $x $y] $net]
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $branch
        }
        incr count
      }
    }
  }
  lappend ::tree_nets $root_net
  puts "resets: $name from [$sync_reg getName] through [$mux getName], [llength $loads] loads in $count regions,\
    $taps taps, [llength $trunk] trunk buffers from ([format %.0f $root_x], [format %.0f $root_y]), $levels levels"
}
global_connect

# Trunk nets are typed CLOCK so that the router keeps them on the clock layers (met3 and met4) of
# set_routing_layers, as it does for clock nets that reach no register.
foreach net $trunk_nets {
  $net setSigType CLOCK
}
if {[llength $trunk_nets] && $::env(RESET_TRUNK_RULE) ne ""} {
  create_ndr -name reset_trunk -width $::env(RESET_TRUNK_RULE) -spacing $::env(RESET_TRUNK_RULE)
  foreach net $trunk_nets {
    assign_ndr -ndr reset_trunk -net [$net getName]
  }
}

# kept from repair, which would chain the reset anew through buffers of fanout one
foreach inst $::tree_insts {
  $inst setDoNotTouch 1
}
foreach net $::tree_nets {
  $net setDoNotTouch 1
}

save_stage
