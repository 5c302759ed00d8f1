create_clock -name clk_eth -period 12.8 [get_ports clk_eth]
set_clock_uncertainty -setup 0.384 [get_clocks clk_eth]
set_clock_uncertainty -hold 0.05 [get_clocks clk_eth]
