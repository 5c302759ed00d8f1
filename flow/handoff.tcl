# one corner of the hand-off views, in a session of its own: with several corners
# loaded, a timing model takes the slow clock-to-output into the fast view
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_OUT)
set name $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(SRAM_NAMES) {
  read_lef $::env(VIEWS_DIR)/$macro.lef
}
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__${corner}.lib
foreach macro $::env(SRAM_NAMES) {
  read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
}
read_def $::env(STAGE_INPUT)

# the board's driver stays out of the model, or every arc would carry it
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${name}_${corner}.spef
write_timing_model -library_name ${name}_${corner} $views/${name}_${corner}.lib

# corner-free views, written once
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef $views/$name.lef
  write_verilog $views/$name.v
}
