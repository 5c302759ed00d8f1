# the board's driver and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# the macro views ask 0.04 ns on address and mask pins, which no cell can drive, so this limit binds there
set_max_transition 1.5 [current_design]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only (specification, SRAM views), so their delays and their checks are
# derated, each in its pessimistic direction. The timer multiplies a setup check by the late factor and a
# hold check by the early factor: the view's setup of 0.103 ns is timed as 0.1133 ns, and its hold of
# -0.056 ns as -0.0504 ns, a larger requirement (a positive hold value would need a factor above 1; the
# views have none). The timer applies no derate to a pulse-width arc, so each macro clock pin's minimum
# pulse width, high and low, is set at the late factor times the view's value.
set sram_early_derate 0.90
set sram_late_derate 1.10
set_timing_derate -early $sram_early_derate -cell_delay -cell_check [get_lib_cells */sky130_sram_*]
set_timing_derate -late $sram_late_derate -cell_delay -cell_check [get_lib_cells */sky130_sram_*]
# the views' minimum pulse width, 0.978 ns on the buffer macros and 0.8955 ns on the descriptor macro, on
# clk0 and clk1 in both phases; a check, not an exception
set_min_pulse_width [expr {$sram_late_derate * 0.978}] [get_pins {u_buffer.u_bank*_slice*.u_macro/clk0 u_buffer.u_bank*_slice*.u_macro/clk1}]
set_min_pulse_width [expr {$sram_late_derate * 0.8955}] [get_pins {u_descriptors.u_ram.u_macro/clk0 u_descriptors.u_ram.u_macro/clk1}]
