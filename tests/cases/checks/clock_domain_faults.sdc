# two clocks behind the core OCC
create_clock -name clk_core_copy -period 12.207 -add [get_ports clk_core]

# no clock behind the Ethernet OCC
set_disable_timing [get_ports clk_eth]

# clk_scan in place of clk_reg behind the register clock mux
create_clock -name clk_scan -period 40 [get_ports clk_scan]
set_disable_timing -from A0 -to X [get_cells u_reg_clock_mux.u_mux.u_mux]
