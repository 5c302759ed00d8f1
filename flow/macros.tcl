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

# an SRAM whose top edge lies 0.8 um above a multiple of 6.9 um leaves its pins on free tracks
proc row_base {nominal height} {
  set step [expr {round(($nominal + $height - 0.8) / 6.9)}]
  return [format %.3f [expr {$step * 6.9 + 0.8 - $height}]]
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
set row_y [dict create]
foreach bank {0 1} {
  set y [expr {$margin + [lindex $::env(BANK${bank}_CHANNELS) 0]}]
  foreach slice {0 1 2 3} channel [lrange $::env(BANK${bank}_CHANNELS) 1 end] {
    set base [row_base $y $buffer_height]
    dict set row_y $bank $slice $base
    if {$channel ne ""} {
      set y [expr {$base + $buffer_height + $channel}]
    }
  }
}
foreach name $buffer {
  if {![regexp {u_bank(\d)_slice(\d)} $name -> bank slice]} {
    error "buffer macro $name is not named by bank and slice"
  }
  set orient [lindex $column_orient $bank]
  if {$slice in $::env(FLIPPED_SLICES)} {
    set orient [dict get {MY R180 R0 MX} $orient]
  }
  place_macro -macro_name $name -location [list [lindex $column_x $bank] [dict get $row_y $bank $slice]] \
    -orientation $orient -exact
}

# descriptor store: turned in the spine, by coordinates, with the nets that pass it counted in the plan
set descriptor [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $descriptor] != 1} {
  error "expected one descriptor macro, found [llength $descriptor]"
}
lassign $::env(DESCRIPTOR_PLACE) x y orient
place_macro -macro_name [lindex $descriptor 0] -location [list $x $y] -orientation $orient -exact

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
set openings [lmap box $::env(CELL_OPENINGS) {lmap value $box {dbu $value}}]
set blocked 0
foreach box $column_boxes {
  lassign $box x0 y0 x1 y1
  set pieces [list [list $x0 $y0 $x1 $y1]]
  foreach opening $openings {
    lassign $opening ox0 oy0 ox1 oy1
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$ox0 >= $px1 || $ox1 <= $px0 || $oy0 >= $py1 || $oy1 <= $py0} {
        lappend kept $piece
        continue
      }
      if {$ox0 > $px0} { lappend kept [list $px0 $py0 $ox0 $py1] }
      if {$ox1 < $px1} { lappend kept [list $ox1 $py0 $px1 $py1] }
      if {$oy0 > $py0} { lappend kept [list [expr {max($px0, $ox0)}] $py0 [expr {min($px1, $ox1)}] $oy0] }
      if {$oy1 < $py1} { lappend kept [list [expr {max($px0, $ox0)}] $oy1 [expr {min($px1, $ox1)}] $py1] }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    set blockage [odb::dbBlockage_create $block {*}$piece]
    if {!$::env(CHANNEL_BLOCKAGES_HARD)} {
      $blockage setSoft
    }
    incr blocked
  }
}
# the gaps beside the descriptor macro carry the wires that pass it, so the placer keeps cells out
if {$::env(DESCRIPTOR_GAP_BLOCKAGE)} {
  set box [[$block findInst [lindex $descriptor 0]] getBBox]
  set spine_west [dbu [expr {[lindex $column_x 0] + $buffer_width}]]
  set spine_east [dbu [lindex $column_x 1]]
  set top [expr {[$box yMax] + [dbu $halo]}]
  foreach gap [list [list $spine_west [$box xMin]] [list [$box xMax] $spine_east]] {
    set blockage [odb::dbBlockage_create $block [lindex $gap 0] [$core yMin] [lindex $gap 1] $top]
    $blockage setSoft
    incr blocked
  }
}
puts "macros: $blocked channel blockages"
foreach bank {0 1} {
  puts "macros: bank $bank at x [lindex $column_x $bank], rows at [join [dict values [dict get $row_y $bank]] {, }]"
}

save_stage
