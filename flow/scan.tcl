source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

if {$::env(SCAN_STEP) eq "replace"} {
  # every flop but the OCC control registers takes its scan twin: df* becomes sdf*, edf* becomes sedf*
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> library cell]} {
      continue
    }
    if {[string match u_occ_* [$inst getName]]} {
      continue
    }
    set twin [$db findMaster ${library}s$cell]
    if {$twin eq "NULL"} {
      error "no scan twin for $master ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  }
  puts "scan: $replaced flops replaced"
} else {
  # stitch by location: flops sorted by clock tree, then in rows of 50 um that run alternately east and west
  proc clock_root {net} {
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [$net getName]
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master]} {
        set input [expr {[regexp {clkp_} $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
      } else {
        return [$inst getName]
      }
    }
    return unclocked
  }

  proc has_reset {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"}
  }

  set band [$block micronsToDbu 50]
  set ordered {}
  set roots {}
  foreach inst [scan_flops] {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $root $row $along $inst]
  }
  foreach entry $ordered {
    dict incr roots [lindex $entry 0]
  }
  puts "scan: flops by clock tree $roots"
  set ordered [lsort -index 2 -integer $ordered]
  set ordered [lsort -index 1 -integer $ordered]
  set ordered [lsort -index 0 $ordered]

  set chains $::env(SCAN_CHAINS)
  set count [llength $ordered]
  set chain_members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend chain_members [lrange $ordered [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  }

  # The chains that hold flops of an early tree deal out their flops again, tree by tree, so that the
  # early tree lies inside each of them and their first and last flops are near the mean arrival in shift.
  set shared {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach member [lindex $chain_members $chain] {
      if {[lindex $member 0] in $::env(SCAN_EARLY_TREES)} {
        lappend shared $chain
        break
      }
    }
  }
  if {[llength $shared] > 1} {
    set pool [dict create]
    foreach chain $shared {
      foreach member [lindex $chain_members $chain] {
        dict lappend pool [lindex $member 0] $member
      }
      lset chain_members $chain {}
    }
    set parts [llength $shared]
    dict for {root members} $pool {
      set size [llength $members]
      for {set part 0} {$part < $parts} {incr part} {
        set chain [lindex $shared $part]
        set share [lrange $members [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
        lset chain_members $chain [concat [lindex $chain_members $chain] $share]
      }
    }
  }

  # a chain without a flop that may end it takes the nearest one of the same tree from its neighbours
  proc may_end {member root} {
    set inst [lindex $member 3]
    expr {[lindex $member 0] eq $root && [has_reset $inst] && ![string match *sync_stage1* [$inst getName]]}
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_members $chain]
    set root [lindex $members end 0]
    if {[llength [lsearch -all -inline -exact [lmap member $members {may_end $member $root}] 1]]} {
      continue
    }
    foreach other [list [expr {$chain + 1}] [expr {$chain - 1}]] {
      if {$other < 0 || $other >= $chains} {
        continue
      }
      set others [lindex $chain_members $other]
      set indices [lsearch -all -exact [lmap member $others {may_end $member $root}] 1]
      if {[llength $indices]} {
        set index [expr {$other > $chain ? [lindex $indices 0] : [lindex $indices end]}]
        set taken [lindex $others $index]
        lset others $index [lindex $members end]
        lset members end $taken
        lset chain_members $chain $members
        lset chain_members $other $others
        break
      }
    }
  }

  set lockup [$db findMaster $::env(SCAN_LOCKUP_CELL)]
  set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_members $chain]
    foreach end [list [lindex $members 0] [lindex $members end]] {
      if {[lindex $end 0] in $::env(SCAN_EARLY_TREES)} {
        puts "scan: warning, chain $chain starts or ends on the early tree [lindex $end 0]"
      }
    }

    # the chain ends on the nearest flop of its last tree that has a reset, so that its scan output is known
    # after reset, and never on the first stage of a synchronizer
    set last_root [lindex $members end 0]
    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && ![may_end [lindex $members $end] $last_root]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: chain $chain has no flop with a reset in its last clock tree"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set source_root ""
    set previous NULL
    foreach member $members {
      lassign $member root row along inst
      if {$previous ne "NULL" && $root ne $source_root} {
        # a lockup latch, open while the launching clock is low, holds the data for the later tree
        set latch [odb::dbInst_create $block $lockup scan_lockup_$lockups]
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set source [odb::dbNet_create $block scan_lockup_q_$lockups]
        [$latch findITerm Q] connect $source
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [$inst findITerm SCD] connect $source
      set source [[$inst findITerm Q] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_q_[$inst getId]]
        [$inst findITerm Q] connect $source
      }
      set source_root $root
      set previous $inst
    }

    # the scan output leaves its tie cell for a buffer after the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    set output [odb::dbNet_create $block scan_out_$chain]
    $port connect $output
    set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$driver findITerm A] connect $source
    [$driver findITerm X] connect $output
    $driver setLocation {*}[$previous getLocation]
    $driver setPlacementStatus PLACED
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    puts "scan: chain $chain has [llength $members] flops and ends on [$previous getName]"
  }
  puts "scan: $lockups lockup latches"
}

global_connect
save_stage
