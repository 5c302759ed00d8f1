# a clock-path transition limit that no clock buffer of the kit meets
set_max_transition 0.02 -clock_path [get_clocks clk_core]
