set flow [file join [file dirname [info script]] .. flow]

# the router's vertical layers
proc vertical_layers {} {
  set layers {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
      set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
      lappend layers $layer
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
      break
    }
  }
  return $layers
}

# the gcell row just under the descriptor's top edge, as its index, the column edges and its y range
proc neck_row {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "neck grid: the database holds no gcell grid"
  }
  set top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![regexp {u_bank\d_slice} [$inst getName]]} {
      set top [[$inst getBBox] yMax]
    }
  }
  if {$top eq ""} {
    error "neck grid: the descriptor is not placed"
  }
  set die [$block getDieArea]
  set ys [concat [$grid getGridY] [$die yMax]]
  set row -1
  for {set index 0} {$index < [llength $ys] - 1} {incr index} {
    if {[lindex $ys $index+1] <= $top} {
      set row $index
    }
  }
  if {$row < 0} {
    error "neck grid: no gcell row lies under y [$block dbuToMicrons $top]"
  }
  return [list $row [concat [$grid getGridX] [$die xMax]] [lindex $ys $row] [lindex $ys $row+1]]
}

proc microns {value} {
  format %.3f [[ord::get_db_block] dbuToMicrons $value]
}

proc write_table {path lines} {
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
}

switch $::env(NECK_STEP) {
  blocked {
    # The saved route holds each gcell's tracks and its usage with the blocked share added in, and the
    # router's adjusted capacity is known only while a session holds the route. The stage's first route is
    # therefore made again from the stage's input with the stage's own adjustments, and its wires are then
    # taken out, which leaves the blocked share as the usage. A full route is needed because the router
    # moves the upper layers off their tracks only once a route runs short of them.
    source [file join $flow setup.tcl]
    source [file join $flow rows.tcl]
    if {[info exists ::env(ROUTE_PRIORITY_SCRIPT)] && $::env(ROUTE_PRIORITY_SCRIPT) ne ""} {
      source $::env(ROUTE_PRIORITY_SCRIPT)
    }

    # route_globally is read out of the stage's script, which can't be sourced whole since it runs the stage
    set stream [open [file join $flow route.tcl]]
    set lines [split [read $stream] \n]
    close $stream
    set start [lsearch -regexp $lines {^proc route_globally }]
    if {$start < 0} {
      error "neck grid: flow/route.tcl has no proc route_globally"
    }
    set body ""
    foreach line [lrange $lines $start end] {
      append body $line \n
      if {[info complete $body]} {
        break
      }
    }
    eval $body
    route_globally -allow_congestion

    # wires out
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
      }
    }
    global_route -end_incremental -allow_congestion

    lassign [neck_row] row xs y0 y1
    set grid [$block getGCellGrid]
    set table [list "column,row,x0,x1,y0,y1,layer,tracks,blocked"]
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
      foreach layer [vertical_layers] {
        lappend table [join [list $column $row [microns [lindex $xs $column]] [microns [lindex $xs $column+1]] \
          [microns $y0] [microns $y1] [$layer getName] [expr {int([$grid getCapacity $layer $column $row])}] \
          [expr {int([$grid getUsage $layer $column $row])}]] ,]
      }
    }
    write_table $::env(STAGE_OUTPUT) $table
  }

  grid {
    read_db $::env(STAGE_INPUT)
    set block [ord::get_db_block]
    lassign [neck_row] row xs y0 y1
    set grid [$block getGCellGrid]

    set stream [open $::env(NECK_BLOCKED)]
    gets $stream
    set blocked {}
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] column blocked_row x0 x1 row_y0 row_y1 name tracks share
      if {$blocked_row != $row} {
        error "neck grid: $::env(NECK_BLOCKED) holds row $blocked_row, the saved route's row is $row"
      }
      dict set blocked $column $name [list $tracks $share]
    }
    close $stream

    set table [list "x0,x1,y0,y1,layer,capacity,usage"]
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
      foreach layer [vertical_layers] {
        set name [$layer getName]
        if {![dict exists $blocked $column $name]} {
          error "neck grid: $::env(NECK_BLOCKED) has no gcell $column $row on $name"
        }
        lassign [dict get $blocked $column $name] tracks share
        set saved_tracks [expr {int([$grid getCapacity $layer $column $row])}]
        set saved_usage [expr {int([$grid getUsage $layer $column $row])}]
        # another track count means another track model, for which the blocked share does not hold
        if {$saved_tracks != $tracks} {
          error "neck grid: gcell $column $row on $name has $saved_tracks tracks in the saved route and\
            $tracks in the route made again"
        }
        lappend table [join [list [microns [lindex $xs $column]] [microns [lindex $xs $column+1]] \
          [microns $y0] [microns $y1] $name [expr {$tracks - $share}] [expr {$saved_usage - $share}]] ,]
      }
    }
    write_table $::env(STAGE_OUTPUT) $table
  }

  default {
    error "neck grid: NECK_STEP is blocked or grid, not $::env(NECK_STEP)"
  }
}
