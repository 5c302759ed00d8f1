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

    # The enable of an SRAM port gate and the register of the last cycle's select go into the spine, level
    # with the gate and before the chains are stitched, so that only the enable crosses the bank column to
    # a gate at its outer edge and the channels keep their tracks for the read data and the egress.
    set core [$block getCoreArea]
    set spine_west [$block dbuToMicrons [$core xMin]]
    set spine_east [$block dbuToMicrons [$core xMax]]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[regexp {u_bank0_} [$inst getName]]} {
        set spine_west [expr {max($spine_west, [$block dbuToMicrons [$box xMax]] + $::env(MACRO_HALO))}]
      } elseif {[regexp {u_bank1_} [$inst getName]]} {
        set spine_east [expr {min($spine_east, [$block dbuToMicrons [$box xMin]] - $::env(MACRO_HALO))}]
      }
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      if {[llength [$gated getITerms]] != 2
          || [lsearch -exact [lmap iterm [$gated getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] < 0} {
        continue
      }
      set enable [[[$inst findITerm GATE] getNet] getFirstOutput]
      if {$enable eq "NULL"} {
        continue
      }
      set cells [list [$enable getInst]]
      foreach iterm [[$enable getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set source [[$iterm getNet] getFirstOutput]
        if {$source ne "NULL" && [regexp {__s?e?df} [[[$source getInst] getMaster] getName]]} {
          lappend cells [$source getInst]
        }
      }
      lassign [$inst getLocation] x y
      set spine_x [expr {min(max([$block dbuToMicrons $x], $spine_west), $spine_east)}]
      foreach cell $cells {
        $cell setLocation [$block micronsToDbu $spine_x] $y
        incr moved
      }
    }
    puts "place: $moved enable cells of SRAM port gates moved into the spine"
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
