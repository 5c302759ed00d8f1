source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

proc microns {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# the name of a register as the RTL gives it, without the suffix that synthesis appends
proc rtl_name {inst} {
  return [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
}

set register_names [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict lappend register_names [rtl_name $inst] $inst
  }
}

proc find_register {name} {
  if {![dict exists $::register_names $name] || [llength [dict get $::register_names $name]] != 1} {
    error "eco: no single register named $name"
  }
  return [lindex [dict get $::register_names $name] 0]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  foreach pin {CLK GATE GATE_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers in a net's combinational fan-in, by their RTL names. The search stops with an empty list at
# a port, or at a register whose name does not start with the prefix.
proc fanin_registers {net {prefix {}}} {
  set found [dict create]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set iterm [driver $current]
    if {$iterm eq "NULL"} {
      return {}
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set name [rtl_name $inst]
      if {$prefix ne "" && [string first $prefix $name] != 0} {
        return {}
      }
      dict set found $name 1
      continue
    }
    lappend pending {*}[input_nets $inst]
  }
  return [lsort [dict keys $found]]
}

# combinational gates in front of a register's D pin, up to a depth
proc front_gates {register depth} {
  set gates {}
  set pending [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $pending {
      set iterm [driver $net]
      if {$iterm eq "NULL" || [is_register [$iterm getInst]]} {
        continue
      }
      set gate [$iterm getInst]
      if {$gate ni $gates} {
        lappend gates $gate
        lappend next {*}[input_nets $gate]
      }
    }
    set pending $next
  }
  return $gates
}

# The hold gate of queue q: a two-input gate in front of every BOUNDS_q register, whose inputs are the
# inverted write strobe (fan-in access_valid and access_write) and an address term (fan-in access_addr).
set found [dict create]
set strobe {u_reg_file.access_valid u_reg_file.access_write}
for {set queue 0} {$queue < 4} {incr queue} {
  set common {}
  foreach field {base limit} {
    for {set bit 0} {$bit < 10} {incr bit} {
      set gates [front_gates [find_register "u_reg_file.$field\[$queue\]\[$bit\]"] 6]
      set common [expr {$common eq "" ? $gates : [lmap gate $common {expr {$gate in $gates ? $gate : [continue]}}]}]
    }
  }
  set holds {}
  foreach gate $common {
    set inputs [input_nets $gate]
    if {[llength $inputs] != 2} {
      continue
    }
    set write {}
    set decode {}
    foreach net $inputs {
      if {[fanin_registers $net] eq $strobe} {
        set write $net
      } elseif {[llength [fanin_registers $net u_reg_file.access_addr]]} {
        set decode $net
      }
    }
    if {$write ne "" && $decode ne ""} {
      lappend holds [list $gate $write $decode]
    }
  }
  if {[llength $holds] != 1} {
    error "eco: [llength $holds] hold gates found for queue $queue"
  }
  lassign [lindex $holds 0] gate write decode
  if {[dict exists $found write_n] && [dict get $found write_n] ne $write} {
    error "eco: the hold gates of queue 0 and queue $queue take different write strobes"
  }
  dict set found write_n $write
  dict set found hold_$queue $gate
  dict set found decode_$queue $decode
}

# The queue state that STATUS reads: for each queue, the net into the register file whose fan-in is the
# queue's frame count alone. The read multiplexer's STATUS term is the net that all four gates that read
# them share.
set status_gates {}
for {set queue 0} {$queue < 4} {incr queue} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match u_reg_file.* [$inst getName]] || [is_register $inst]} {
      continue
    }
    foreach net [input_nets $inst] {
      set source [driver $net]
      if {$source eq "NULL" || [string match u_reg_file.* [[$source getInst] getName]] || $net in $candidates} {
        continue
      }
      set fanin [fanin_registers $net "u_writer.gen_queue\[$queue\].frame_count"]
      if {[llength $fanin] == 7} {
        lappend candidates $net
        lappend status_gates $inst
      }
    }
  }
  if {[llength $candidates] != 1} {
    error "eco: [llength $candidates] queue state nets found for queue $queue"
  }
  dict set found empty_$queue [lindex $candidates 0]
}
set shared {}
foreach gate $status_gates {
  set inputs [input_nets $gate]
  set shared [expr {$shared eq "" ? $inputs : [lmap net $shared {expr {$net in $inputs ? $net : [continue]}}]}]
}
if {[llength $shared] != 1} {
  error "eco: the gates that read the queue state share [llength $shared] nets"
}
dict set found status_n [lindex $shared 0]

# read data registers of STATUS bits 7:4 and the nets into them
for {set bit 4} {$bit < 8} {incr bit} {
  set register [find_register "u_reg_file.core_rdata\[$bit\]"]
  dict set found core_rdata_$bit $register
  dict set found rdata_$bit [[$register findITerm D] getNet]
}

foreach key [lsort [dict keys $found]] {
  set object [dict get $found $key]
  puts [format "eco: found %-14s %s" $key [$object getName]]
}

# the edits, recorded so that only the touched nets are routed again
set touched [dict create]
proc mark_touched {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc net_of {name} {
  if {[dict exists $::found $name]} {
    return [dict get $::found $name]
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark_touched $old
    $iterm disconnect
  }
  $iterm connect $net
  mark_touched $net
  puts [format "eco: %-24s %-7s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc spare {name} {
  set inst [find_inst $name]
  if {![string match $::env(SPARE_PREFIX)* $name]} {
    error "eco: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc gate {name inputs outputs role} {
  set inst [spare $name]
  foreach {pin net} [concat $inputs $outputs] {
    reconnect $inst $pin [net_of $net]
  }
  lappend ::used $name
  lappend ::roles [list $name [[$inst getMaster] getName] $role]
}

proc cut {name pin net role} {
  reconnect [dict get $::found $name] $pin [net_of $net]
  lappend ::cuts [list $name $pin $role]
}

set used {}
set roles {}
set flops {}
set cuts {}
global_route -start_incremental

# the core reset of each flag comes from the nearest reset register of the register file
set reset_registers {}
foreach inst [$block getInsts] {
  if {[string match u_reg_file.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    lappend reset_registers $inst
  }
}
proc flop {name inputs outputs role} {
  set inst [find_inst $name]
  set nearest {}
  foreach register $::reset_registers {
    if {$nearest eq "" || [distance $inst $register] < [distance $inst $nearest]} {
      set nearest $register
    }
  }
  dict set ::found reset [[$nearest findITerm RESET_B] getNet]
  gate $name $inputs $outputs $role
  lappend ::flops $name
}

source [file dirname [info script]]/../eco/gates.tcl
puts "eco: [llength $used] spare cells used, [llength $cuts] pins moved"

# Scan: each flag flop goes into a chain between two flops of its own clock leaf, or failing that of its
# own clock tree, nearest first, so that shift hold keeps the margin of a chain within one tree.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 16} {incr step} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [$net getName]
    }
    set cell [$iterm getInst]
    if {[string match *clock_select* [$cell getName]] || [string match *mux* [$cell getName]]} {
      return [$cell getName]
    }
    set inputs [lmap term [$cell getITerms] {expr {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      return [$cell getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set links {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  set source [driver [$scan_in getNet]]
  if {$source eq "NULL" || [[$source getMTerm] getName] ne "Q"} {
    continue
  }
  set previous [$source getInst]
  if {[$previous findITerm SCD] ne "NULL" && ![string match $::env(SPARE_PREFIX)* [$previous getName]]} {
    lappend links [list $previous $inst]
  }
}

set taken {}
foreach name $flops {
  set flag [find_inst $name]
  set leaf [[$flag findITerm CLK] getNet]
  set root [clock_root $flag]
  set best {}
  foreach link $links {
    lassign $link previous next
    if {$previous in $taken || $next in $taken} {
      continue
    }
    set same_leaf [expr {[[$previous findITerm CLK] getNet] eq $leaf && [[$next findITerm CLK] getNet] eq $leaf}]
    if {!$same_leaf && ([clock_root $previous] ne $root || [clock_root $next] ne $root)} {
      continue
    }
    set cost [expr {[distance $flag $previous] + [distance $flag $next] + ($same_leaf ? 0 : 1e6)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $previous $next $same_leaf]
    }
  }
  if {$best eq ""} {
    error "eco: no chain link for $name on $root"
  }
  lassign $best cost previous next same_leaf
  lappend taken $previous $next
  set chain_in [[$previous findITerm Q] getNet]
  set chain_out [[$flag findITerm Q] getNet]
  reconnect $flag SCD $chain_in
  reconnect $flag SCE [[$next findITerm SCE] getNet]
  reconnect $next SCD $chain_out
  puts [format "eco: %s stitched between %s and %s (%s, %.0f um)" $name [$previous getName] [$next getName] \
    [expr {$same_leaf ? "same leaf" : "same tree $root"}] [expr {$cost - ($same_leaf ? 0 : 1e6)}]]
}

# the touched nets lose their wires and are routed again
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them were routed"

global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/${stage}_antenna.txt

# the spare cells and touched nets as built
set table [open $reports/${stage}_gates.txt w]
foreach row $roles {
  lassign $row name master role
  lassign [centre [find_inst $name]] x y
  puts $table [format "%-18s %-26s %7.1f %7.1f  %s" $name $master $x $y $role]
}
puts $table ""
dict for {name net} $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  puts $table [format "%-40s %3d pins %8.1f um" $name [llength [$net getITerms]] $length]
}
close $table

# parasitics of the slow corner with maximum RC, for the stage's own reports
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef

save_stage
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] [file rootname $::env(STAGE_OUTPUT)].v
