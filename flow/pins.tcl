source [file dirname [info script]]/setup.tcl

proc port_names {args} {
  lmap port [get_ports $args] { get_name $port }
}

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

set block [ord::get_db_block]
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)

# the spine lies between the buffer columns, and bank 1's rows give the channels to the east edge
set spine_west 0
set spine_east $width
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_bank(\d)_slice(\d)} [$inst getName] -> bank slice]} {
    continue
  }
  set box [$inst getBBox]
  if {$bank == 0} {
    set spine_west [expr {max($spine_west, [microns [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [microns [$box xMin]])}]
    lappend rows [list $slice [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set rows [lsort -integer -index 0 $rows]
set inset 20

# Line input on the north edge, register port and symbol time on the south edge. Where the descriptor macro stands at the north end of the spine, the line
# pins sit over the two gaps beside it, half of the line on each side.
switch $::env(RX_PINS) {
  spine {
    set_io_pin_constraint -region top:[expr {$spine_west + $inset}]-[expr {$spine_east - $inset}] \
      -pin_names [port_names rx_*]
  }
  gaps {
    set descriptor_box {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        set descriptor_box [$inst getBBox]
      }
    }
    set reach 40
    set west [expr {([microns [$descriptor_box xMin]] + $spine_west) / 2}]
    set east [expr {([microns [$descriptor_box xMax]] + $spine_east) / 2}]
    set west_names [list rx_tvalid]
    set east_names [list rx_tlast]
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend [expr {$bit < 64 ? "west_names" : "east_names"}] "rx_tdata\[$bit\]"
    }
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend [expr {$bit < 8 ? "west_names" : "east_names"}] "rx_tkeep\[$bit\]"
    }
    set_io_pin_constraint -region top:[expr {$west - $reach}]-[expr {$west + $reach}] -pin_names $west_names
    set_io_pin_constraint -region top:[expr {$east - $reach}]-[expr {$east + $reach}] -pin_names $east_names
  }
  default {
    error "RX_PINS must be spine or gaps"
  }
}
switch $::env(REG_PINS) {
  spine {
    set_io_pin_constraint -region bottom:[expr {$spine_west + $inset}]-[expr {$spine_east - $inset}] \
      -pin_names [port_names reg_* sym_*]
  }
  gaps {
    set_io_pin_constraint -region bottom:[expr {$spine_west - 50}]-[expr {$spine_west + 30}] -pin_names [port_names reg_*]
    set_io_pin_constraint -region bottom:[expr {$spine_east - 30}]-[expr {$spine_east + 30}] -pin_names [port_names sym_*]
  }
  swapped {
    set_io_pin_constraint -region bottom:[expr {$spine_east - 30}]-[expr {$spine_east + 50}] -pin_names [port_names reg_*]
    set_io_pin_constraint -region bottom:[expr {$spine_west - 30}]-[expr {$spine_west + 30}] -pin_names [port_names sym_*]
  }
  east {
    set_io_pin_constraint -region bottom:[expr {$spine_east - 30}]-[expr {$spine_east + 60}] -pin_names [port_names reg_* sym_*]
  }
  west {
    set_io_pin_constraint -region bottom:[expr {$spine_west - 60}]-[expr {$spine_west + 30}] -pin_names [port_names reg_* sym_*]
  }
}

# Egress on the east edge: either all in the gap of bank 1's column, or each slice's data with its byte
# enables in the channel that takes the read data of its row, and the handshake in the channel above the
# egress slice.
set edge_clearance 1
proc channel_above {rows slice height} {
  set top [lindex [lsearch -inline -index 0 $rows $slice] 2]
  set next [lsearch -inline -index 0 $rows [expr {$slice + 1}]]
  set bottom [expr {$next eq "" ? $height - $::env(CORE_MARGIN) : [lindex $next 1]}]
  return [list $top $bottom]
}
switch $::env(TX_PINS) {
  gap {
    lassign [channel_above $rows $::env(EGRESS_SLICE) $height] low high
    set_io_pin_constraint -region right:[expr {$low + $edge_clearance}]-[expr {$high - $edge_clearance}] \
      -pin_names [port_names tx_*]
  }
  channels {
    foreach slice {0 1 2 3} {
      if {$slice in $::env(FLIPPED_SLICES)} {
        set below [lsearch -inline -index 0 $rows [expr {$slice - 1}]]
        set high [lindex [lsearch -inline -index 0 $rows $slice] 1]
        set low [expr {$below eq "" ? [microns [[$block getCoreArea] yMin]] : [lindex $below 2]}]
      } else {
        lassign [channel_above $rows $slice $height] low high
      }
      set names {}
      for {set bit [expr {32 * $slice}]} {$bit < 32 * ($slice + 1)} {incr bit} {
        lappend names "tx_tdata\[$bit\]"
      }
      for {set bit [expr {4 * $slice}]} {$bit < 4 * ($slice + 1)} {incr bit} {
        lappend names "tx_tkeep\[$bit\]"
      }
      set_io_pin_constraint -region right:[expr {$low + $edge_clearance}]-[expr {$high - $edge_clearance}] \
        -pin_names $names
    }
    lassign [channel_above $rows $::env(EGRESS_SLICE) $height] low high
    set_io_pin_constraint -region right:[expr {$low + $edge_clearance}]-[expr {$high - $edge_clearance}] \
      -pin_names [port_names tx_tvalid tx_tready tx_tlast tx_tuser*]
  }
  south {
    set low [expr {[microns [[$block getCoreArea] yMin]] + $edge_clearance}]
    set high [expr {[lindex [lsearch -inline -index 0 $rows 0] 1] - $edge_clearance}]
    set names [port_names tx_tvalid tx_tready tx_tlast tx_tuser*]
    for {set bit 0} {$bit < 96} {incr bit} {
      lappend names "tx_tdata\[$bit\]"
    }
    for {set bit 0} {$bit < 12} {incr bit} {
      lappend names "tx_tkeep\[$bit\]"
    }
    set_io_pin_constraint -region right:$low-$high -pin_names $names
    lassign [channel_above $rows 0 $height] low high
    set names {}
    for {set bit 96} {$bit < 128} {incr bit} {
      lappend names "tx_tdata\[$bit\]"
    }
    for {set bit 12} {$bit < 16} {incr bit} {
      lappend names "tx_tkeep\[$bit\]"
    }
    set_io_pin_constraint -region right:[expr {$low + $edge_clearance}]-[expr {$high - $edge_clearance}] -pin_names $names
  }
  default {
    error "TX_PINS must be gap, channels or south"
  }
}

# clocks, resets and test controls at the south-west corner, scan data beside them: the west edge has no
# room, since bank 0 stands 15 um from it
set_io_pin_constraint -region bottom:20-180 -pin_names [port_names clk_* rst_* test_* scan_en]
set_io_pin_constraint -region bottom:200-400 -pin_names [port_names scan_in* scan_out*]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 4 \
  -min_distance 1 -min_distance_in_tracks

save_stage
