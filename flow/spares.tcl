source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

proc dbu {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

# clock roots
set roots [dict create]
foreach {clock root offset legs} $::env(CLOCK_TRUNKS) {
  dict set roots $root $clock
}
foreach {clock root offset step} $::env(CLOCK_BUFFER_TRUNKS) {
  dict set roots $root $clock
}
set lane_offsets [concat [lmap {clock root offset legs} $::env(CLOCK_TRUNKS) {set offset}] \
  [lmap {clock root offset step} $::env(CLOCK_BUFFER_TRUNKS) {set offset}]]
set lane_width [tcl::mathfunc::max {*}$lane_offsets]

# the root net behind a clock pin, back through clock gates; empty for a raw clock
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::roots [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

# registers with their places and roots
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [regexp {dlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $clock_pin]
  set box [$inst getBBox]
  lappend registers [list [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $root]
}
puts "spares: [llength $registers] registers, [llength [lsearch -all -not -exact -index 3 $registers {}]] of them behind [dict size $roots] clock roots"

# columns, spine and descriptor, as the clock stage finds them
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] \
  core_x0 core_y0 core_x1 core_y1
set spine_west $core_x0
set spine_east $core_x1
set columns [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  if {[regexp {u_bank([01])_} [$inst getName] -> bank]} {
    dict lappend columns $bank $macro
    if {$bank == 0} {
      set spine_west [expr {max($spine_west, [lindex $macro 2])}]
    } else {
      set spine_east [expr {min($spine_east, [lindex $macro 0])}]
    }
  } else {
    set descriptor $macro
  }
}
set spine_lane [expr {($spine_west + $spine_east) / 2}]
set south_lane [expr {$core_y0 + 4}]
set clearance $::env(SPARE_CLEARANCE)
set mouth $::env(SPARE_MOUTH)

# keep-outs: the trunk lanes
set keepouts [list \
  [list [expr {$spine_lane - $clearance}] $core_y0 [expr {$spine_lane + $lane_width + $clearance}] $core_y1] \
  [list $core_x0 [expr {$south_lane - $clearance}] [expr {$spine_lane + $lane_width + $clearance}] \
    [expr {$south_lane + $lane_width + $clearance}]]]

# the mouths of the spans between the macro rows, on the spine's side of each column
foreach bank {0 1} {
  set macros [lsort -real -index 1 [dict get $columns $bank]]
  set x0 [lindex $macros 0 0]
  set x1 [lindex $macros 0 2]
  set edges [list $core_y0]
  foreach macro $macros {
    lappend edges [expr {[lindex $macro 1] - $halo}] [expr {[lindex $macro 3] + $halo}]
  }
  lappend edges $core_y1
  foreach {low high} $edges {
    if {$high - $low < 5} {
      continue
    }
    if {$bank == 0} {
      lappend keepouts [list [expr {$x1 - $mouth}] [expr {$low - $clearance}] [expr {$x1 + $clearance}] \
        [expr {$high + $clearance}]]
    } else {
      lappend keepouts [list [expr {$x0 - $clearance}] [expr {$low - $clearance}] [expr {$x0 + $mouth}] \
        [expr {$high + $clearance}]]
    }
  }
}

# the mouths of the gaps beside the descriptor, where their nets fan out into the spine
lassign $descriptor descriptor_x0 descriptor_y0 descriptor_x1 descriptor_y1
set spine_floor [expr {$descriptor_y1 + $::env(DESCRIPTOR_CLEARANCE)}]
foreach {x0 x1} [list $spine_west $descriptor_x0 $descriptor_x1 $spine_east] {
  lappend keepouts [list [expr {$x0 - $clearance}] $core_y0 [expr {$x1 + $clearance}] [expr {$spine_floor + $mouth}]]
}

# Areas: the spine above the descriptor's clearance, and the openings for cells in the bands as strips.
# The channels take no cluster, because cells there cost the tracks of the nets that cross the column.
set areas [list [list spine [expr {$spine_west + $halo}] $spine_floor [expr {$spine_east - $halo}] $core_y1]]
foreach opening $::env(CELL_OPENINGS) {
  lappend areas [list strip {*}$opening]
}

# cells of a cluster, in the order that they are laid out
set cluster_cells {}
foreach {cell count} $::env(SPARE_CELLS) {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells $cell
  }
}
lappend cluster_cells $::env(TIE_CELL)
set cluster_width 0.0
foreach cell $cluster_cells {
  set cluster_width [expr {$cluster_width + [microns [[[ord::get_db] findMaster $cell] getWidth]]}]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_length $::env(SPARE_ROW_LENGTH)
set cluster_rows [expr {int(ceil($cluster_width / $row_length))}]
set half_x [expr {$row_length / 2 + 2}]
set half_y [expr {$cluster_rows * $row_height / 2 + 1}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc inside {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area ax0 ay0 ax1 ay1
  return [expr {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1}]
}

# the nearest point to x y whose cluster stays in the area and off every keep-out, by steps of 2 um up to
# half the pitch away, or of half a micron up to the reach for the small clusters, which must fit openings
# of two rows
proc clear_point {x y area {keepouts ""} {half_x ""} {half_y ""} {step 2} {limit ""}} {
  if {$keepouts eq ""} {
    set keepouts $::keepouts
    set half_x $::half_x
    set half_y $::half_y
  }
  set best {}
  if {$limit eq ""} {
    set limit [expr {$::env(SPARE_PITCH) / 2.0}]
  }
  for {set dx 0} {$dx <= $limit} {set dx [expr {$dx + $step}]} {
    for {set dy 0} {$dy <= $limit} {set dy [expr {$dy + $step}]} {
      foreach sx {1 -1} {
        foreach sy {1 -1} {
          set px [expr {$x + $sx * $dx}]
          set py [expr {$y + $sy * $dy}]
          set box [list [expr {$px - $half_x}] [expr {$py - $half_y}] [expr {$px + $half_x}] [expr {$py + $half_y}]]
          if {![inside $box $area]} {
            continue
          }
          set free 1
          foreach keepout $keepouts {
            if {[overlaps $box $keepout]} {
              set free 0
              break
            }
          }
          set distance [expr {hypot($dx, $dy)}]
          if {$free && ($best eq "" || $distance < [lindex $best 2])} {
            set best [list $px $py $distance]
          }
        }
      }
    }
  }
  return [lrange $best 0 1]
}

# registers within reach of a point, counted by root
proc nearby {x y} {
  set counts [dict create]
  foreach register $::registers {
    lassign $register name rx ry root
    if {hypot($rx - $x, $ry - $y) <= $::env(SPARE_REACH)} {
      dict incr counts $root
    }
  }
  return $counts
}

# the clock root of most registers in a count, or of the nearest register behind a root
proc main_root {counts x y} {
  dict unset counts {}
  if {[dict size $counts]} {
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  }
  set best {}
  foreach register $::registers {
    lassign $register name rx ry root
    if {$root ne "" && ($best eq "" || hypot($rx - $x, $ry - $y) < [lindex $best 1])} {
      set best [list $root [expr {hypot($rx - $x, $ry - $y)}]]
    }
  }
  return [lindex $best 0]
}

# Grid points over each area at no more than the pitch. A strip takes one line along its middle, with
# points up to twice the reach apart. A point is moved clear of the keep-outs and kept where enough
# registers stand within reach.
set pitch $::env(SPARE_PITCH)
set points {}
foreach area $areas {
  lassign $area kind x0 y0 x1 y1
  set step [expr {$kind eq "strip" ? 2.0 * $::env(SPARE_REACH) : $pitch}]
  set across [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
  set up [expr {$kind eq "strip" ? 1 : max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
  for {set row 0} {$row < $up} {incr row} {
    for {set column 0} {$column < $across} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $across}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $up}]
      set point [clear_point $x $y [lrange $area 1 4]]
      if {$point eq ""} {
        puts [format "spares: no clear place near (%.1f, %.1f)" $x $y]
        continue
      }
      set counts [nearby {*}$point]
      set total [tcl::mathop::+ 0 {*}[dict values $counts]]
      if {$total < $::env(SPARE_MIN_REGISTERS)} {
        puts [format "spares: (%.1f, %.1f) left out, %d registers within %g um" {*}$point $total $::env(SPARE_REACH)]
        continue
      }
      lappend points [list {*}$point [main_root $counts {*}$point] $total $cluster_cells]
    }
  }
}

# Registers that no grid cluster reaches get smaller clusters of their own, first where most of them stand
# together. These stand beside the mouths rather than clear of them, and also in the openings for cells by
# pins, where the read ports' last-cycle registers are.
set small_cells {}
foreach {cell count} $::env(SPARE_SMALL_CELLS) {
  for {set index 0} {$index < $count} {incr index} {
    lappend small_cells $cell
  }
}
lappend small_cells $::env(TIE_CELL)
set small_width 0.0
foreach cell $small_cells {
  set small_width [expr {$small_width + [microns [[[ord::get_db] findMaster $cell] getWidth]]}]
}
set small_row_length $::env(SPARE_SMALL_ROW_LENGTH)
set small_rows [expr {int(ceil($small_width / $small_row_length))}]
set small_half_y [expr {$small_rows * $row_height / 2 + 1}]
set small_clearance $::env(SPARE_SMALL_CLEARANCE)
set small_keepouts [list \
  [list [expr {$spine_lane - $small_clearance}] $core_y0 [expr {$spine_lane + $lane_width + $small_clearance}] $core_y1] \
  [list $core_x0 [expr {$south_lane - $small_clearance}] [expr {$spine_lane + $lane_width + $small_clearance}] \
    [expr {$south_lane + $lane_width + $small_clearance}]]]
foreach bank {0 1} {
  set macros [lsort -real -index 1 [dict get $columns $bank]]
  set x0 [lindex $macros 0 0]
  set x1 [lindex $macros 0 2]
  set edges [list $core_y0]
  foreach macro $macros {
    lappend edges [expr {[lindex $macro 1] - $halo}] [expr {[lindex $macro 3] + $halo}]
  }
  lappend edges $core_y1
  foreach {low high} $edges {
    if {$high - $low < 5} {
      continue
    }
    if {$bank == 0} {
      lappend small_keepouts [list [expr {$x1 - $::env(SPARE_SMALL_MOUTH)}] $low [expr {$x1 + $clearance}] $high]
    } else {
      lappend small_keepouts [list [expr {$x0 - $clearance}] $low [expr {$x0 + $::env(SPARE_SMALL_MOUTH)}] $high]
    }
  }
}
set small_areas [concat [lmap area $areas {lrange $area 1 4}] $::env(ROW_OPENINGS)]

proc reached {register points} {
  lassign $register name rx ry
  foreach point $points {
    if {hypot($rx - [lindex $point 0], $ry - [lindex $point 1]) <= $::env(SPARE_PLACE_REACH)} {
      return 1
    }
  }
  return 0
}
set far [lmap register $registers {expr {[reached $register $points] ? [continue] : $register}}]
set unplaced 0
# Small clusters, first where most of the registers in far stand together, each point added to points
proc add_small_clusters {far} {
  global points small_areas small_keepouts small_row_length small_half_y small_cells unplaced
  while {[llength $far]} {
    set best {}
    foreach register $far {
      lassign $register name rx ry root
      set near [llength [lmap other $far {
        expr {hypot([lindex $other 1] - $rx, [lindex $other 2] - $ry) <= $::env(SPARE_PLACE_REACH) ? 1 : [continue]}
      }]]
      if {$best eq "" || $near > [lindex $best 1]} {
        set best [list $register $near]
      }
    }
    lassign [lindex $best 0] name rx ry root
    set point {}
    foreach area $small_areas {
      set candidate [clear_point $rx $ry $area $small_keepouts [expr {$small_row_length / 2 + 2}] $small_half_y 0.5 \
        $::env(SPARE_PLACE_REACH)]
      if {$candidate ne "" && ($point eq "" || hypot([lindex $candidate 0] - $rx, [lindex $candidate 1] - $ry)
          < hypot([lindex $point 0] - $rx, [lindex $point 1] - $ry))} {
        set point $candidate
      }
    }
    if {$point eq "" || hypot([lindex $point 0] - $rx, [lindex $point 1] - $ry) > $::env(SPARE_PLACE_REACH)} {
      puts [format "spares: no place for a small cluster within reach of %s at (%.1f, %.1f)" $name $rx $ry]
      set far [lsearch -all -inline -not -exact -index 0 $far $name]
      incr unplaced
      continue
    }
    set counts [nearby {*}$point]
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    lappend points [list {*}$point [main_root $counts {*}$point] $total $small_cells]
    set far [lmap register $far {expr {[reached $register [lrange $points end end]] ? [continue] : $register}}]
  }
}

add_small_clusters $far

# Each cluster: its cells in rows around its point, every input on its own tie cell (low, and high for
# resets), outputs open, and the flops' clock on the root net of the registers around it.
set spare_insts {}
proc create_clusters {first} {
  global block points roots cluster_cells row_length small_row_length cluster_rows small_rows row_height spare_insts
  for {set index $first} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    lassign $point x y root total cells
    set name $::env(SPARE_PREFIX)$index
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TIE_CELL)] $name.tie]
    set low [odb::dbNet_create $block $name.tie_low]
    set high [odb::dbNet_create $block $name.tie_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set clock_net [[[$block findInst $root] findITerm X] getNet]
    set length [expr {$cells eq $cluster_cells ? $row_length : $small_row_length}]
    set left [expr {$x - $length / 2}]
    set rows [expr {$cells eq $cluster_cells ? $cluster_rows : $small_rows}]
    set row_y [expr {$y - $rows * $row_height / 2}]
    set cursor $left
    set kinds [dict create]
    foreach cell $cells {
      set master [[ord::get_db] findMaster $cell]
      if {$cell eq $::env(TIE_CELL)} {
        set inst $tie
      } else {
        regsub {_[0-9]+$} [regsub {^.*__} $cell {}] {} kind
        dict incr kinds $kind
        set inst [odb::dbInst_create $block $master $name.${kind}_[dict get $kinds $kind]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          switch [$mterm getName] {
            CLK { [$inst findITerm CLK] connect $clock_net }
            RESET_B { [$inst findITerm RESET_B] connect $high }
            default { [$inst findITerm [$mterm getName]] connect $low }
          }
        }
      }
      set width [microns [$master getWidth]]
      if {$cursor + $width > $left + $length} {
        set cursor $left
        set row_y [expr {$row_y + $row_height}]
      }
      $inst setLocation [dbu $cursor] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + $width + 0.46}]
      lappend spare_insts $inst
    }
    puts [format "spares: %s of %d cells at (%.1f, %.1f) on %s, %d registers within %g um" $name [llength $cells] $x $y \
      [dict get $roots $root] $total $::env(SPARE_REACH)]
  }
}

create_clusters 0
global_connect

# Only the spares move in legalization: the other cells are locked around it and set free again after,
# and the keep-outs are blocked for it alone.
proc legalize_spares {insts} {
  global block points cluster_cells keepouts small_keepouts core_x0 core_y0 core_x1 core_y1
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # the grid clusters first, clear of the wide keep-outs, then the small ones beside the mouths
  foreach kind {grid small} {
    set moving {}
    foreach inst $insts {
      set cluster [lindex $points [string range [lindex [split [$inst getName] .] 0] [string length $::env(SPARE_PREFIX)] end]]
      if {([lindex $cluster 4] eq $cluster_cells) == ($kind eq "grid")} {
        lappend moving $inst
      } else {
        $inst setPlacementStatus LOCKED
      }
    }
    set blockages {}
    foreach keepout [expr {$kind eq "grid" ? $keepouts : $small_keepouts}] {
      lassign $keepout x0 y0 x1 y1
      lappend blockages [odb::dbBlockage_create $block [dbu [expr {max($x0, $core_x0)}]] [dbu [expr {max($y0, $core_y0)}]] \
        [dbu [expr {min($x1, $core_x1)}]] [dbu [expr {min($y1, $core_y1)}]]]
    }
    foreach inst $moving {
      $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement $::env(SPARE_PITCH)
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $moving {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_spares $spare_insts

# The middle of each cluster as legalized, which can lie tens of um from its point in a crowded band
proc placed_centres {} {
  global spare_insts
  set boxes [dict create]
  foreach inst $spare_insts {
    set box [$inst getBBox]
    set cluster [lindex [split [$inst getName] .] 0]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $edges
  }
  return [lmap {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]
  }]
}

# Registers that legalization left beyond the aim of every cluster get small clusters of their own. In
# bank 1's crowded south band a cluster spread by 35 um and left an egress register 115 um from it.
set placed_points [placed_centres]
set far [lmap register $registers {expr {[reached $register $placed_points] ? [continue] : $register}}]
if {[llength $far]} {
  puts "spares: [llength $far] registers beyond $::env(SPARE_PLACE_REACH) um of every cluster as placed"
  set first [llength $points]
  set first_inst [llength $spare_insts]
  add_small_clusters $far
  create_clusters $first
  global_connect
  legalize_spares [lrange $spare_insts $first_inst end]
}

# The gates and tie cells are kept from repair and buffering. The flops are not, because the tree builder
# refuses to reconnect the clock pin of a cell marked so (ODB-0370).
set faults 0
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set place [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  set cluster [lindex $points [string range [lindex [split [$inst getName] .] 0] [string length $::env(SPARE_PREFIX)] end]]
  foreach keepout [expr {[lindex $cluster 4] eq $cluster_cells ? $keepouts : $small_keepouts}] {
    if {[overlaps $place $keepout]} {
      puts "spares: [$inst getName] at ([lindex $place 0], [lindex $place 1]) lies in a keep-out"
      incr faults
    }
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match $::env(SPARE_PREFIX)*.tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
if {$faults} {
  error "spares: $faults cells in keep-outs"
}
check_placement -verbose

# coverage: the registers farther than the reach from the middle of every cluster as placed
set placed_points [placed_centres]
set far 0
set farthest 0.0
foreach register $registers {
  lassign $register name rx ry root
  set nearest 1e9
  foreach point $placed_points {
    set nearest [expr {min($nearest, hypot($rx - [lindex $point 0], $ry - [lindex $point 1]))}]
  }
  if {$nearest > $::env(SPARE_REACH)} {
    incr far
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {__(tap|fill|decap)} [[$inst getMaster] getName]]} {
    incr placed
  }
}
set small [llength [lsearch -all -exact -index 4 $points $small_cells]]
puts [format "spares: %d clusters of %d cells and %d of %d, %d cells in all, %.2f%% of %d cells" \
  [expr {[llength $points] - $small}] [llength $cluster_cells] $small [llength $small_cells] [llength $spare_insts] \
  [expr {100.0 * [llength $spare_insts] / $placed}] $placed]
if {$unplaced} {
  puts "spares: $unplaced registers found no place for a small cluster within reach"
}
puts [format "spares: %d of %d registers farther than %g um from a cluster, the farthest %s at %.0f um" $far \
  [llength $registers] $::env(SPARE_REACH) $farthest_name $farthest]
if {$far} {
  error "spares: $far registers stand farther than $::env(SPARE_REACH) um from every cluster as placed"
}

estimate_parasitics -placement
report_design_area
report_clock_slacks

save_stage
