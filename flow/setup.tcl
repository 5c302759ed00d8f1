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

# behind the clock tree, port delays count from the tree and the clocks are propagated
set tree_built [expr {[string match *.odb $::env(STAGE_INPUT)]
  && [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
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

# worst and total setup slack of each path group at the slow corner
proc report_clock_slacks {} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set group [$path path_group_name]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack 0.0 0 0 [get_full_name [$path pin]]]
    }
    lassign [dict get $groups $group] worst total ends failing worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [$path pin]]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $group [list $worst $total [incr ends] $failing $worst_end]
  }
  dict for {group figures} $groups {
    lassign $figures worst total ends failing worst_end
    puts [format "slack: %-13s wns %7.3f tns %9.3f failing %5d of %5d worst %s" \
      [string map {" " _} $group] $worst $total $failing $ends $worst_end]
  }
}
