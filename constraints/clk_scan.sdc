create_clock -name clk_scan -period 40 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
