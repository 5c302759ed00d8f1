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

    # the density caps in front of the channel mouths bind global placement alone
    foreach blockage [$block getBlockages] {
      if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
      }
    }

    # The gaps beside and below the descriptor lose their rows only now, because the power grid needs
    # their rails to reach the spine's supply: without them the spine's VDD rails and stripes were cut
    # off from the straps.
    source [file dirname [info script]]/rows.tcl
    set row_openings [lmap opening $::env(ROW_OPENINGS) {lmap value $opening {$block micronsToDbu $value}}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ![regexp {u_bank\d_slice} [$inst getName]]} {
        set descriptor [$inst getBBox]
      }
    }
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area yMin] <= [$descriptor yMin] && [$area yMax] > [$descriptor yMax]} {
        set gaps [list [list [$area xMin] [$area yMin] [$area xMax] [$descriptor yMax]]]
        foreach bare [subtract $gaps $row_openings] {
          remove_rows {*}$bare
        }
      }
    }

    # Global placement leaves a few cells in the blocked channels, bands and gaps, mostly egress registers
    # drawn towards their tx pins. Each goes to the nearest edge of the spine, except the cells of a macro
    # port's clock (gate, enable and last-cycle register), which belong beside its pin.
    set core [$block getCoreArea]
    set spine_west [$core xMin]
    set spine_east [$core xMax]
    set halo [$block micronsToDbu $::env(MACRO_HALO)]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)_slice} [$inst getName] -> bank]} {
        if {$bank == 0} {
          set spine_west [expr {max($spine_west, [$box xMax] + $halo)}]
        } else {
          set spine_east [expr {min($spine_east, [$box xMin] - $halo)}]
        }
      }
    }
    set blocked [lmap blockage [$block getBlockages] {
      set box [$blockage getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
          [expr {[$box yMax] + $halo}]]
      }
    }
    set returned 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [string match u_buffer.u_bank*_slice*.* [$inst getName]]} {
        continue
      }
      set moved 0
      foreach pass {1 2 3} {
        set box [$inst getBBox]
        set inside {}
        foreach area $blocked {
          lassign $area x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set inside $area
            break
          }
        }
        if {$inside eq ""} {
          break
        }
        lassign $inside x0 y0 x1 y1
        lassign [$inst getLocation] x y
        if {$x0 >= $spine_east - $halo} {
          set x [expr {$spine_east - [$box getDX]}]
        } elseif {$x1 <= $spine_west + $halo} {
          set x $spine_west
        } else {
          set y $y1
        }
        $inst setLocation $x $y
        set moved 1
      }
      incr returned $moved
    }
    puts "place: $returned cells moved out of blocked areas into the spine"

    # A macro port's clock gate stands beside the port's clock pin (the clock stage puts it there). Where
    # that pin is at a column's outer edge, the gate's enable cell and the last-cycle register that feeds
    # it go with it, so that the enable does not cross the column.
    set core [$block getCoreArea]
    set spine_west [$core xMin]
    set spine_east [$core xMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)_slice} [$inst getName] -> bank]} {
        set box [$inst getBBox]
        if {$bank == 0} {
          set spine_west [expr {max($spine_west, [$box xMax])}]
        } else {
          set spine_east [expr {min($spine_east, [$box xMin])}]
        }
      }
    }
    set ported 0
    foreach inst [$block getInsts] {
      if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      set loads [lmap load [$gated getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
      if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
      }
      set pin [[lindex $loads 0] getBBox]
      set place [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      if {[lindex $place 0] > $spine_west && [lindex $place 0] < $spine_east} {
        continue
      }
      set enable [[[$inst findITerm GATE] getNet] getFirstOutput]
      if {$enable eq "NULL"} {
        continue
      }
      # the last-cycle register is the flop into the enable whose D is the enable's other input, the select
      set cells [list [$enable getInst]]
      set inputs [lmap input [[$enable getInst] getITerms] {
        expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : [continue]}
      }]
      foreach net $inputs {
        set source [$net getFirstOutput]
        if {$source eq "NULL" || [[$source getInst] findITerm D] eq "NULL"} {
          continue
        }
        if {[[[$source getInst] findITerm D] getNet] in $inputs} {
          lappend cells [$source getInst]
        }
      }
      foreach cell $cells {
        $cell setLocation {*}$place
        incr ported
      }
    }
    puts "place: $ported enable cells and last-cycle registers moved beside their port's clock pin"
  }
  detail {
    set block [ord::get_db_block]

    # the OCCs and the register clock mux go to the south-west corner, beside the clock ports
    lassign $::env(CLOCK_CORNER) x y
    foreach inst [$block getInsts] {
      if {[string match u_occ_* [$inst getName]] || [string match u_reg_clock_mux.* [$inst getName]]} {
        $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
      }
    }
    # The nets into the macro pins below the spine, which face the gaps beside the descriptor or the
    # first row channels, run several hundred um where no cell can stand. Each takes a strong buffer
    # beside its driver, kept from later resizing, so that no repair has to stack buffers at the gaps'
    # ends and the wire to the pin keeps its slew.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ![regexp {u_bank\d_slice} [$inst getName]]} {
        set descriptor [$inst getBBox]
      }
    }
    set floor [expr {[$descriptor yMax] + [$block micronsToDbu $::env(DESCRIPTOR_CLEARANCE)]}]
    set loads [dict create]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
            || [string match clk* [[$iterm getMTerm] getName]] || [[$iterm getBBox] yMax] >= $floor} {
          continue
        }
        dict lappend loads [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    set driven 0
    dict for {name pins} $loads {
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] isFixed]} {
        continue
      }
      set place [lmap value [[$driver getInst] getLocation] {$block dbuToMicrons $value}]
      set macros [lsort -unique [lmap pin $pins {file dirname $pin}]]
      set cell $::env(MACRO_DRIVE_CELL)
      set groups [list $pins]
      if {[llength $macros] > 1} {
        set cell $::env(MACRO_DRIVE_SHARED_CELL)
        # A net into more pins than one strong buffer keeps within the slew limit over the gaps, such as
        # the write mask of five macros, takes a buffer for each macro.
        if {[llength $pins] > $::env(MACRO_DRIVE_SHARED_PINS)} {
          set groups [lmap macro $macros {lsearch -all -inline -glob $pins $macro/*}]
        }
      }
      foreach group $groups {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -location $place \
          -buffer_name macro_drive -net_name macro_drive]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        incr driven
      }
    }
    puts "place: $driven nets into macro pins below the spine driven by a buffer beside their driver"

    # every data port meets a buffer of its own, and the clock ports get theirs with the tree
    buffer_ports -inputs -outputs

    # An output port beside a channel or band that holds no cells keeps its buffer beside the register
    # that drives it, so that the buffer drives the long wire to the pin.
    set moved 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(tx|reg)_} [$bterm getName]]} {
        continue
      }
      set net [$bterm getNet]
      set buffer [[$net getFirstOutput] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $buffer setLocation {*}[[[[$iterm getNet] getFirstOutput] getInst] getLocation]
          incr moved
        }
      }
    }
    puts "place: $moved output port buffers moved beside their drivers"
    # Routes around the gaps and channels run longer than the placement's estimate, so the repair keeps
    # a margin, and the nets into the macros get their buffers here, beside their drivers, rather than
    # stacked at the gaps' ends after global routing.
    estimate_parasitics -placement
    repair_design -slew_margin $::env(PLACE_ELECTRICAL_MARGIN) -cap_margin $::env(PLACE_ELECTRICAL_MARGIN)
    detailed_placement
    check_placement -verbose
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

    # cells in each channel, band and gap that the floorplan blocks, outside the openings for cells by pins
    set row_openings [lmap opening $::env(ROW_OPENINGS) {lmap value $opening {$block micronsToDbu $value}}]
    set crowded 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      set cells 0
      foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin] || [$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]} {
          continue
        }
        set opened 0
        foreach opening $row_openings {
          lassign $opening x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set opened 1
          }
        }
        incr cells [expr {!$opened}]
      }
      puts [format "place: channel %.2f %.2f %.2f %.2f holds %d cells" {*}[lmap value \
        [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {$block dbuToMicrons $value}] $cells]
      incr crowded [expr {$cells > 0}]
    }
    if {$crowded} {
      error "place: $crowded channels hold cells"
    }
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
