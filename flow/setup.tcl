set_thread_count $::env(THREADS)

if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach name $::env(SRAM_NAMES) {
    read_lef $::env(VIEWS_DIR)/$name.lef
  }
}

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILES)
read_liberty -corner fast $::env(FAST_LIB_FILES)
foreach name $::env(SRAM_NAMES) {
  read_liberty -corner slow $::env(VIEWS_DIR)/${name}_TT_1p8V_25C.lib
  read_liberty -corner fast $::env(VIEWS_DIR)/${name}_TT_1p8V_25C.lib
}

if {![string match *.odb $::env(STAGE_INPUT)]} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[string match *.odb $::env(STAGE_INPUT)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
  write_def [file rootname $::env(STAGE_OUTPUT)].def
}
