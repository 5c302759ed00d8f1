source [file dirname [info script]]/setup.tcl

# a tie cell or and2_0 beside some cells breaks the kit's npc.2 rule
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

switch $::env(PLACE_STEP) {
  global {
    # Regions, each {name {x0 y0 x1 y1} {patterns}} in um, hold register groups near their clock tap in
    # global placement alone. They are removed before legalization, because clock and repair buffers join
    # no group and would be pushed out of them.
    set block [ord::get_db_block]
    foreach {name box patterns} $::env(PLACE_REGIONS) {
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region {*}[lmap value $box {$block micronsToDbu $value}]
      set group [odb::dbGroup_create $region $name]
      set members 0
      foreach inst [$block getInsts] {
        foreach pattern $patterns {
          if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
          }
        }
      }
      puts "place: region $name holds $members cells"
    }
    global_placement -density $::env(PLACE_DENSITY)
    foreach group [$block getGroups] {
      odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
      odb::dbRegion_destroy $region
    }
  }
  detail {
    # the OCCs and the register clock mux go to the south-west corner, beside the clock ports
    set block [ord::get_db_block]
    lassign $::env(CLOCK_CORNER) x y
    foreach inst [$block getInsts] {
      if {[string match u_occ_* [$inst getName]] || [string match u_reg_clock_mux.* [$inst getName]]} {
        $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
      }
    }
    # every data port meets a buffer of its own, and the clock ports get theirs with the tree
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
    detailed_placement
    check_placement -verbose
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
  }
  repair {
    # setup repair, with both corners loaded so that resizing for the slow one does not break the fast one
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_design_area
    report_clock_slacks
    report_checks -path_delay max -group_path_count 5 > $reports/place_setup.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
  }
}

save_stage
