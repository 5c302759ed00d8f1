set step $::env(HANDOFF_STEP)
set views $::env(VIEWS_OUT)
set name $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(SRAM_NAMES) {
  read_lef $::env(VIEWS_DIR)/$macro.lef
}

# the port budgets are resolved with every corner loaded, so the reference register is the one nearest
# the mean clock arrival at all three. Parasitics, models and netlists take one corner each.
if {$step eq "constraints"} {
  set corners $::env(VIEW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__${corner}.lib
    foreach macro $::env(SRAM_NAMES) {
      read_liberty -corner $corner $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
    }
  }
} else {
  set corner $::env(VIEW_CORNER)
  read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__${corner}.lib
  foreach macro $::env(SRAM_NAMES) {
    read_liberty $::env(VIEWS_DIR)/${macro}_TT_1p8V_25C.lib
  }
}
read_def $::env(STAGE_INPUT)

switch $step {
  parasitics {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
    write_spef $views/${name}_${corner}.spef
  }

  constraints {
    foreach corner $corners {
      read_spef -corner $corner $views/${name}_${corner}.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$::env(VIEW_MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $::env(VIEW_SDC)
    foreach corner $corners {
      puts [format "handoff: %s %s setup %.3f hold %.3f" $::env(VIEW_MODE) $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
  }

  model {
    read_spef $views/${name}_${corner}.spef
    read_sdc $::env(VIEW_SDC)
    set mode $::env(VIEW_MODE)
    write_timing_model -library_name ${name}_${mode}_${corner} -cell_name $name \
      $views/${name}_${mode}_${corner}.lib
  }

  layout {
    write_abstract_lef $::env(VIEW_RAW_LEF)
    write_verilog -include_pwr_gnd $views/${name}_supply.v

    # taps, fill and decaps have no function, so the netlist without supplies leaves them out
    set physical [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match *decap* [$master getName]]} {
        dict set physical [$master getName] 1
      }
    }
    write_verilog -remove_cells [dict keys $physical] $views/$name.v
  }

  default {
    error "handoff: no step $step"
  }
}
