source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc dbu {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

# Signal pins of a macro as {layer axis offset step}: a pin that runs north-south is held to its layer's x
# tracks, any other to its y tracks, and offset is the distance of its centre line from the track below.
proc pin_tracks {inst} {
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      set grid [$block findTrackGrid $layer]
      if {[$box dx] < [$box dy]} {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set axis x
      } else {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set axis y
      }
      lappend pins [list [$layer getName] $axis [expr {($centre - $origin) % $step}] $step]
    }
  }
  return $pins
}

# the shortest move along an axis that puts the most pins on a track, as {move pins_on_track}
proc best_move {pins axis} {
  set pins [lsearch -all -inline -index 1 $pins $axis]
  set best {0 0}
  foreach pin $pins {
    lassign $pin - - offset step
    foreach move [list [expr {-$offset}] [expr {$step - $offset}]] {
      set hits 0
      foreach other $pins {
        lassign $other - - other_offset other_step
        if {($other_offset + $move) % $other_step == 0} {
          incr hits
        }
      }
      lassign $best kept_move kept_hits
      if {$hits > $kept_hits || ($hits == $kept_hits && abs($move) < abs($kept_move))} {
        set best [list $move $hits]
      }
    }
  }
  return $best
}

proc snap_to_tracks {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set pins [pin_tracks $inst]
  set box [$inst getBBox]
  set x [$block dbuToMicrons [expr {[$box xMin] + [lindex [best_move $pins x] 0]}]]
  set y [$block dbuToMicrons [expr {[$box yMin] + [lindex [best_move $pins y] 0]}]]
  # the first placement locked the macro
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x $y] -orientation [$inst getOrient] -exact
}

# packet buffer: two columns of four slices with the logic spine between them; bank 0 is mirrored, so
# that the port 0 edge and the near ends of the data rows of both banks face the spine. A flipped slice
# turns its read data to the south and its write data to the north.
set buffer_width 683.1
set buffer_height 416.54
set die_width $::env(DIE_WIDTH)
set outer $::env(OUTER_BAND)
set buffer [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $buffer] != 8} {
  error "expected eight buffer macros, found [llength $buffer]"
}
set column_x [list [expr {$margin + $outer}] [expr {$die_width - $margin - $outer - $buffer_width}]]
set column_orient {MY R0}
set slots [dict create]
foreach name $buffer {
  if {![regexp {u_bank(\d)_slice(\d)} $name -> bank slice]} {
    error "buffer macro $name is not named by bank and slice"
  }
  dict set slots $bank $slice $name
}

# Each row is placed at its nominal height and then moved by less than a track pitch onto the tracks, and
# the next row counts its channel from where this one ended up.
set row_y [dict create]
foreach bank {0 1} {
  set y [expr {$margin + [lindex $::env(BANK${bank}_CHANNELS) 0]}]
  foreach slice {0 1 2 3} channel [lrange $::env(BANK${bank}_CHANNELS) 1 end] {
    set name [dict get $slots $bank $slice]
    set orient [lindex $column_orient $bank]
    if {$slice in $::env(FLIPPED_SLICES)} {
      set orient [dict get {MY R180 R0 MX} $orient]
    }
    place_macro -macro_name $name -location [list [lindex $column_x $bank] $y] -orientation $orient -exact
    snap_to_tracks $name
    set box [[$block findInst $name] getBBox]
    dict set row_y $bank $slice [$block dbuToMicrons [$box yMin]]
    if {$channel ne ""} {
      set y [expr {[$block dbuToMicrons [$box yMax]] + $channel}]
    }
  }
  lset column_x $bank [$block dbuToMicrons [$box xMin]]
}

# descriptor store: turned in the spine, by coordinates, with the nets that pass it counted in the plan
set descriptor [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $descriptor] != 1} {
  error "expected one descriptor macro, found [llength $descriptor]"
}
lassign $::env(DESCRIPTOR_PLACE) x y orient
place_macro -macro_name [lindex $descriptor 0] -location [list $x $y] -orientation $orient -exact
snap_to_tracks [lindex $descriptor 0]

# keep-out around every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set grow [dbu $halo]
    odb::dbBox_create $inst $grow $grow $grow $grow
    $inst setPlacementStatus FIRM
  }
}

# The row channels and the bands along the edges carry the macro pins' wires, so the placer keeps cells
# out of them. Openings, each {x0 y0 x1 y1} in um, stay free for cells (the egress beside the tx pins).
set core [$block getCoreArea]
set column_boxes {}
foreach bank {0 1} {
  set x0 [lindex $column_x $bank]
  set x1 [expr {$x0 + $buffer_width}]
  set edges [list [$core yMin]]
  foreach slice {0 1 2 3} {
    set base [dbu [dict get $row_y $bank $slice]]
    lappend edges $base [expr {$base + [dbu $buffer_height]}]
  }
  lappend edges [$core yMax]
  foreach {low high} $edges {
    if {$high > $low} {
      set outer_x0 [expr {$bank == 0 ? [$core xMin] : [dbu $x0]}]
      set outer_x1 [expr {$bank == 0 ? [dbu $x1] : [$core xMax]}]
      lappend column_boxes [list $outer_x0 $low $outer_x1 $high]
    }
  }
}
source [file dirname [info script]]/rows.tcl

# Global placement keeps cells out of every blocked area but the openings of CELL_OPENINGS. The
# legalizer finds rows only in those and in the openings of ROW_OPENINGS, which take the cells that
# stand beside a pin: port buffers, the OCCs and the macros' port clock gates.
set openings [lmap box $::env(CELL_OPENINGS) {lmap value $box {dbu $value}}]
set row_openings [lmap box $::env(ROW_OPENINGS) {lmap value $box {dbu $value}}]
set blocked 0
foreach box $column_boxes {
  foreach piece [subtract [list $box] $openings] {
    set blockage [odb::dbBlockage_create $block {*}$piece]
    $blockage setSoft
    incr blocked
    foreach bare [subtract [list $piece] $row_openings] {
      remove_rows {*}$bare
    }
  }
}
# The south end of the spine, up to DESCRIPTOR_CLEARANCE above the descriptor macro, carries the wires that
# pass the macro and lets them fan out before they meet the cells, so the placer keeps cells out of it.
if {$::env(DESCRIPTOR_GAP_BLOCKAGE)} {
  set box [[$block findInst [lindex $descriptor 0]] getBBox]
  set spine_west [dbu [expr {[lindex $column_x 0] + $buffer_width}]]
  set spine_east [dbu [lindex $column_x 1]]
  set top [expr {[$box yMax] + [dbu $::env(DESCRIPTOR_CLEARANCE)]}]
  set blockage [odb::dbBlockage_create $block $spine_west [$core yMin] $spine_east $top]
  $blockage setSoft
  foreach bare [subtract [list [list $spine_west [$box yMax] $spine_east $top]] $row_openings] {
    remove_rows {*}$bare
  }
  incr blocked
}
# Global placement packs the egress in front of the channel mouths, where the wires of each channel
# enter the spine, so the placer keeps the density there below MOUTH_DENSITY percent over MOUTH_DEPTH um
# of the spine and MOUTH_REACH um above and below each channel. The placement stage removes these blockages
# once global placement is done.
set capped 0
foreach bank {0 1} {
  set spans [lsort -real -index 0 [lmap slice {0 1 2 3} {
    set box [[$block findInst u_buffer.u_bank${bank}_slice${slice}.u_macro] getBBox]
    list [$box yMin] [$box yMax] [expr {$bank == 0 ? [$box xMax] : [$box xMin]}]
  }]]
  foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
    set edge [lindex $lower 2]
    set x0 [expr {$bank == 0 ? $edge : $edge - [dbu $::env(MOUTH_DEPTH)]}]
    set x1 [expr {$bank == 0 ? $edge + [dbu $::env(MOUTH_DEPTH)] : $edge}]
    set blockage [odb::dbBlockage_create $block $x0 [expr {[lindex $lower 1] - [dbu $::env(MOUTH_REACH)]}] \
      $x1 [expr {[lindex $upper 0] + [dbu $::env(MOUTH_REACH)]}]]
    $blockage setSoft
    $blockage setMaxDensity $::env(MOUTH_DENSITY)
    incr capped
  }
}
puts "macros: $capped channel mouths capped at $::env(MOUTH_DENSITY)% density"
puts "macros: $blocked channel blockages"
foreach bank {0 1} {
  puts "macros: bank $bank at x [lindex $column_x $bank], rows at [join [dict values [dict get $row_y $bank]] {, }]"
}

# Every signal pin must lie on a track of its layer. The met4 pins stand on a 0.68 um pitch inside the
# macros, against met4 tracks 0.92 um apart, so only the share that the best position puts on a track
# can be asked of them.
set off_track {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [pin_tracks $inst]
  set counts [dict create]
  foreach pin $pins {
    lassign $pin layer axis offset
    dict incr counts "$layer pins"
    dict incr counts "$layer off" [expr {$offset != 0}]
  }
  set least [expr {[llength $pins] - [lindex [best_move $pins x] 1] - [lindex [best_move $pins y] 1]}]
  set off [llength [lsearch -all -exact -not -index 2 $pins 0]]
  set layers [lmap layer [lsort -unique [lmap pin $pins {lindex $pin 0}]] {
    format "%s %d of %d" $layer [dict get $counts "$layer off"] [dict get $counts "$layer pins"]
  }]
  puts "macros: [$inst getName] [$inst getOrient] pins off track: [join $layers {, }] ($least at best)"
  if {$off > $least} {
    lappend off_track [$inst getName]
  }
}
if {[llength $off_track]} {
  error "macros: [llength $off_track] macros have signal pins off their tracks: [join $off_track {, }]"
}

save_stage
