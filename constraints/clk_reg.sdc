create_clock -name clk_reg -period 50 [get_ports clk_reg]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]
