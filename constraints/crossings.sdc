# clk_eth to clk_core: FIFO write pointer in Gray code and the Ethernet reset level, each through a two-stage
# synchronizer. The bound keeps the pointer bits within one core period of each other.
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_eth] -to [get_clocks clk_core]
# synchronizer inputs have no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk_eth] -to [get_clocks clk_core]

# clk_core to clk_eth: FIFO read pointer in Gray code and the read-side clear level, through synchronizers.
# The bound keeps the pointer bits within one Ethernet period of each other.
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_eth]
# synchronizer inputs have no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_eth]

# register clock to clk_core: request level through a synchronizer, with address, write flag and data
# held while it is high. The bound keeps the held words settled before the level is seen.
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks $register_clock] -to [get_clocks clk_core]
# held words and the level are sampled only after a synchronizer
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks clk_core]

# clk_core to register clock: acknowledge level through a synchronizer, with the read data held while it
# is high. The bound keeps the read data settled before the level is seen.
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $register_clock]
# held read data and the level are sampled only after a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $register_clock]
