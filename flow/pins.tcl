source [file dirname [info script]]/setup.tcl

proc port_names {args} {
  lmap port [get_ports $args] { get_name $port }
}

set width $::env(DIE_WIDTH)
set corner 180

# line input on the west part of the north edge, nearest the clock entry
set_io_pin_constraint -region top:40-760 -pin_names [port_names rx_*]

# egress on the east edge
set_io_pin_constraint -region right:200-1700 -pin_names [port_names tx_*]

# register port and symbol time on the east part of the south edge
set_io_pin_constraint -region bottom:1000-[expr {$width - 40}] -pin_names [port_names reg_* sym_*]

# clocks, resets and test controls at the south-west corner, scan data up the west edge beside it
set_io_pin_constraint -region bottom:20-$corner -pin_names [port_names clk_* rst_* test_* scan_en]
set_io_pin_constraint -region left:20-$corner -pin_names [port_names scan_in* scan_out*]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 10

save_stage
