# boxes less the parts that other boxes cover, all as {x0 y0 x1 y1}
proc subtract {pieces holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$hx0 >= $px1 || $hx1 <= $px0 || $hy0 >= $py1 || $hy1 <= $py0} {
        lappend kept $piece
        continue
      }
      if {$hx0 > $px0} { lappend kept [list $px0 $py0 $hx0 $py1] }
      if {$hx1 < $px1} { lappend kept [list $hx1 $py0 $px1 $py1] }
      if {$hy0 > $py0} { lappend kept [list [expr {max($px0, $hx0)}] $py0 [expr {min($px1, $hx1)}] $hy0] }
      if {$hy1 < $py1} { lappend kept [list [expr {max($px0, $hx0)}] $hy1 [expr {min($px1, $hx1)}] $py1] }
    }
    set pieces $kept
  }
  return $pieces
}

# Tap cells at the start and at the end of a row piece where no tap stands within the tap distance;
# taps holds the spans of the taps on the piece's row
proc tap_row {row taps} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set reach [$block micronsToDbu 14]
  set start_covered 0
  set end_covered 0
  foreach span $taps {
    lassign $span left right
    if {$left < [$box xMax] && $right > [$box xMin]} {
      if {$left <= [$box xMin] + $reach} {
        set start_covered 1
      }
      if {$right >= [$box xMax] - $reach} {
        set end_covered 1
      }
    }
  }
  set places {}
  if {!$start_covered} {
    lappend places [list start [$box xMin]]
  }
  if {!$end_covered && [$box xMax] - [$box xMin] > $reach} {
    lappend places [list end [expr {[$box xMax] - [$row getSpacing]}]]
  }
  foreach place $places {
    lassign $place side x
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TAP_CELL_NAME)] [$row getName]_tap_$side]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
  }
}

# Rows are taken out of a blocked area, so that no cell can be legalized into it. A row that reaches into
# the area keeps its sites on either side, and tap cells in the area go with their rows. Once the taps are
# in, a piece that lost its taps gets one at its start.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tapped 0
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set tapped 1
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
      } else {
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set west [expr {max(0, ($x0 - $origin_x) / $step)}]
    set east_start [expr {min($sites, ($x1 - $origin_x + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    set pieces {}
    if {$west > 0} {
      lappend pieces [odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west $step]
    }
    if {$east_start < $sites} {
      lappend pieces [odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_start * $step}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $east_start}] $step]
    }
    if {$tapped} {
      foreach piece $pieces {
        set row_y [[$piece getBBox] yMin]
        tap_row $piece [expr {[dict exists $taps $row_y] ? [dict get $taps $row_y] : {}}]
      }
    }
  }
  if {$tapped} {
    global_connect
  }
}

# A row piece of an opening with no tap within the tap distance of its start or its end gets one in the
# free site nearest to that reach, once the cells are placed and routed. The taps' checkerboard left a
# piece of 28 um in the register port's opening with a single tap 27.6 um from its start.
proc tap_free_ends {openings} {
  set block [ord::get_db_block]
  set reach [$block micronsToDbu 14]
  set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set width [$master getWidth]
  set taps [dict create]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
    if {[string match CORE* [[$inst getMaster] getType]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set boxes [lmap opening $openings {lmap value $opening {$block micronsToDbu $value}}]
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach opening $boxes {
      lassign $opening x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set row_y [$box yMin]
    set row_taps [expr {[dict exists $taps $row_y] ? [dict get $taps $row_y] : {}}]
    set row_taken [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set step [$row getSpacing]
    foreach side {start end} {
      set covered 0
      foreach span $row_taps {
        lassign $span left right
        if {$left < [$box xMax] && $right > [$box xMin]
            && ($side eq "start" ? $left <= [$box xMin] + $reach : $right >= [$box xMax] - $reach)} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      # free sites from the middle of the uncovered reach outwards
      set aim [expr {$side eq "start" ? [$box xMin] + $reach / 2 : [$box xMax] - $reach / 2 - $width}]
      set aim [expr {[$box xMin] + ($aim - [$box xMin]) / $step * $step}]
      set found ""
      for {set shift 0} {$shift <= $reach / $step && $found eq ""} {incr shift} {
        foreach left [list [expr {$aim + $shift * $step}] [expr {$aim - $shift * $step}]] {
          set right [expr {$left + $width}]
          if {$left < [$box xMin] || $right > [$box xMax]} {
            continue
          }
          set free 1
          foreach span $row_taken {
            if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
              set free 0
              break
            }
          }
          if {$free} {
            set found $left
            break
          }
        }
      }
      if {$found eq ""} {
        puts "rows: no free site for a tap at the $side of [$row getName]"
        continue
      }
      set tap [odb::dbInst_create $block $master [$row getName]_tap_$side]
      $tap setOrient [$row getOrient]
      $tap setLocation $found $row_y
      $tap setPlacementStatus FIRM
      lappend row_taps [list $found [expr {$found + $width}]]
      lappend row_taken [list $found [expr {$found + $width}]]
      incr added
    }
  }
  return $added
}

