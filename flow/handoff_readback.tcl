set views $::env(VIEWS_OUT)
set name $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set sdc $views/$mode.sdc

proc give_up {message} {
  puts "views: $message"
  exit 1
}

set clocks {}
set file [open $sdc]
foreach {line clock} [regexp -all -inline -line {^create_clock -name (\S+)} [read $file]] {
  lappend clocks $clock
}
close $file
if {![llength $clocks]} {
  give_up "$sdc creates no clock"
}

switch $::env(VIEW_CHECK) {
  constraints {
    set corners $::env(VIEW_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__${corner}.lib
      foreach macro $::env(SRAM_NAMES) {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_TT_1p8V_25C.lib
      }
    }
    read_verilog $views/$name.v
    if {![link_design $name]} {
      give_up "$name.v does not link"
    }
    foreach corner $corners {
      read_spef -corner $corner $views/${name}_${corner}.spef
    }
    # the source constraints, budgets and all, give the figures that the delivered ones must match
    if {$::env(VIEW_SOURCE)} {
      set ::clock_tree_built 1
      read_sdc constraints/$mode.sdc
      set_propagated_clock [all_clocks]
    } else {
      read_sdc $sdc
    }
    check_setup -verbose > $::env(VIEW_SETUP)

    # a driver without parasitics is a fault only where its net has a load
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $text "\n"] {
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $pin] != 1} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "views: [get_full_name $pin] drives loads without parasitics"
        incr missing
      }
    }
    if {$missing} {
      give_up "$missing loaded drivers lack parasitics"
    }

    foreach corner $corners {
      puts [format "views: %s %s setup %.3f hold %.3f" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
  }

  model {
    set corner $::env(VIEW_CORNER)
    read_liberty $views/${name}_${mode}_${corner}.lib
    read_verilog $::env(VIEW_WRAPPER)
    if {![link_design ${name}_chip]} {
      give_up "the model of $mode at $corner does not link as a cell"
    }

    # the model's clock pins are the ports that the mode's constraints clock
    foreach clock $clocks {
      set pin [get_pins -quiet u_block/$clock]
      if {![llength $pin]} {
        give_up "the model has no pin $clock"
      }
      create_clock -name $clock -period 20 [get_ports $clock]
    }
    foreach port [get_ports [all_inputs]] {
      if {[get_full_name $port] ni $clocks} {
        set_input_delay 0 -clock [lindex $clocks 0] $port
      }
    }
    set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]
    check_setup -no_clock -multiple_clock -loops -generated_clocks > $::env(VIEW_SETUP)

    set checks 0
    set launches 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [$path pin]]
      if {[string match u_block/* $end]} {
        incr checks
      } else {
        incr launches
      }
    }
    puts "views: model $mode $corner: [llength [get_pins u_block/*]] pins, clocks [join $clocks {, }],\
      $checks timed inputs, $launches timed outputs"
    if {!$checks || !$launches} {
      give_up "the model of $mode at $corner times no input or no output"
    }
  }

  default {
    give_up "no read-back $::env(VIEW_CHECK)"
  }
}
