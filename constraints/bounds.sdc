set inputs [get_ports $bounded_inputs]
set outputs [get_ports $bounded_outputs]

# these ports carry nothing in this mode, and the bound keeps their paths timed
set_max_delay 12.2 -from $inputs
# no hold relation to any clock in this mode
set_false_path -hold -from $inputs

# these ports carry nothing in this mode, and the bound keeps their paths timed. It counts from the
# register's clock pin, because nothing samples these ports against the tree in this mode.
set_max_delay 12.2 -ignore_clock_latency -to $outputs
# no hold relation to any clock in this mode
set_false_path -hold -to $outputs
