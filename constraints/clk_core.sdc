create_clock -name clk_core -period 12.207 [get_ports clk_core]
set_clock_uncertainty -setup 0.367 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
