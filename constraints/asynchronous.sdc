set reset_inputs [get_ports {rst_core_n rst_eth_n rst_reg_n}]

# the resets are asserted asynchronously and released through reset synchronizers in functional mode. In
# test mode they drive the clears directly and are changed only while the clocks are stopped.
set_max_delay 12.2 -from $reset_inputs
# the reset is asserted asynchronously and has no hold relation to any clock
set_false_path -hold -from $reset_inputs

# test_occ_sel is set before the clocks start and held through a test. The bound keeps its paths short.
set_max_delay 12.2 -from [get_ports test_occ_sel]
# held static through a test
set_false_path -hold -from [get_ports test_occ_sel]
