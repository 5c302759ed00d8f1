set reset_inputs [get_ports {rst_core_n rst_eth_n rst_reg_n}]

# the resets are asserted asynchronously and released through reset synchronizers in functional mode. In
# test mode they drive the clears directly and are changed only while the clocks are stopped.
set_max_delay 12.2 -from $reset_inputs
# the reset is asserted asynchronously and has no hold relation to any clock
set_false_path -hold -from $reset_inputs

# test_occ_sel changes only while scan_en is 1, when each OCC holds its pulse counter at 0, and the
# counter reads it only on the third or fourth fast edge after scan_en falls. The bound keeps its paths short.
set_max_delay 12.2 -from [get_ports test_occ_sel]
# no hold relation: it is read only edges after scan_en falls
set_false_path -hold -from [get_ports test_occ_sel]
