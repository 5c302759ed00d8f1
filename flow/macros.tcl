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

# an SRAM whose top edge lies 0.8 um above a multiple of 6.9 um leaves its pins on free tracks
proc row_base {nominal height} {
  set step [expr {round(($nominal + $height - 0.8) / 6.9)}]
  return [format %.3f [expr {$step * 6.9 + 0.8 - $height}]]
}

# packet buffer: bank 0 in the west column, bank 1 in the east, one row for each slice from the south
set buffer_width 683.1
set buffer_height 416.54
set west_channel $::env(WEST_CHANNEL)
set column_channel $::env(COLUMN_CHANNEL)
set south_channel 40.0
set row_channel $::env(ROW_CHANNEL)
set buffer [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $buffer] != 8} {
  error "expected eight buffer macros, found [llength $buffer]"
}
foreach name $buffer {
  if {![regexp {u_bank(\d)_slice(\d)} $name -> bank slice]} {
    error "buffer macro $name is not named by bank and slice"
  }
  set x [expr {$margin + $west_channel + $bank * ($buffer_width + $column_channel)}]
  set y [row_base [expr {$margin + $south_channel + $slice * ($buffer_height + $row_channel)}] $buffer_height]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
set buffer_east [expr {$x + $buffer_width}]
set buffer_top [expr {$y + $buffer_height}]

# channels inside the buffer get soft blockages, so that the wires of the macro pins find tracks there
if {$::env(CHANNEL_BLOCKAGES)} {
  set west [expr {$margin + $west_channel}]
  set bottoms {}
  foreach name $buffer {
    lappend bottoms [lindex [[[$block findInst $name] getBBox] yMin] 0]
  }
  set bottoms [lsort -integer -unique $bottoms]
  set channels {}
  for {set row 1} {$row < [llength $bottoms]} {incr row} {
    set low [expr {[lindex $bottoms [expr {$row - 1}]] + [$block micronsToDbu $buffer_height]}]
    lappend channels [list [$block micronsToDbu $west] $low [$block micronsToDbu $buffer_east] [lindex $bottoms $row]]
  }
  set column_west [$block micronsToDbu [expr {$west + $buffer_width}]]
  lappend channels [list $column_west [lindex $bottoms 0] [expr {$column_west + [$block micronsToDbu $column_channel]}] \
    [$block micronsToDbu $buffer_top]]
  foreach channel $channels {
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setSoft
  }
}

# descriptor store: turned so that its south pins face the east strip, beside the top buffer row
set descriptor [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $descriptor] != 1} {
  error "expected one descriptor macro, found [llength $descriptor]"
}
set descriptor_height 479.78
set x [expr {$buffer_east + $::env(DESCRIPTOR_CHANNEL)}]
set y [expr {$buffer_top - $descriptor_height}]
place_macro -macro_name [lindex $descriptor 0] -location [list $x $y] -orientation R90 -exact

# keep-out around every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set grow [$block micronsToDbu $halo]
    odb::dbBox_create $inst $grow $grow $grow $grow
    $inst setPlacementStatus FIRM
  }
}

save_stage
