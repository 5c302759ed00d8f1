# the board's driver and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# the macro views ask 0.04 ns on address and mask pins, which no cell can drive, so this limit binds there
set_max_transition 1.5 [current_design]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
