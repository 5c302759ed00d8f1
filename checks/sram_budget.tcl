set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side [dict get {slow max fast min} $corner]
set figures [open $::env(CHECK_FIGURES) w]
fconfigure $figures -buffering line

proc record {kind args} {
  puts $::figures [join [list $kind $::mode $::corner {*}$args]]
}

proc fault {text} {
  record fault $text
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
source [file dirname [info script]]/read_layout.tcl

# parasitics under the SPEF's own divider, as at sign-off
set channel [open $::env(CHECK_SPEF)]
set divider ""
while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
    break
  }
}
close $channel
if {$divider eq ""} {
  fault "no DIVIDER in the header of [file tail $::env(CHECK_SPEF)]"
  set divider /
}
proc read_parasitics {} {
  sta::set_path_divider $::divider
  read_spef $::env(CHECK_SPEF)
  sta::set_path_divider /
}
read_parasitics

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# as at sign-off: the constraints asked for arrivals, so the parasitics are read again for the final loads
read_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm
record session [file tail $::env(CHECK_SPEF)] [llength $::env(CHECK_LIBS)]

# worst slacks and the constraints as the timer holds them, for the comparison with the sign-off
record worst [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_sdc -no_timestamp -digits 6 $::env(CHECK_CONSTRAINTS)

if {[info exists ::sram_early_derate] && [info exists ::sram_late_derate]} {
  record derate $::sram_early_derate $::sram_late_derate
} else {
  fault "the constraints leave no sram_early_derate or sram_late_derate"
}

# macros of the layout against the budgeted ones
set block [ord::get_db_block]
set expected [dict create]
foreach entry $::env(SRAM_BUDGET_MACROS) {
  lassign [split $entry =:] name group master
  dict set expected $name $master
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sky130_sram_* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $expected $name]} {
    fault "macro $name ([$master getName]) is not one of the budgeted macros"
  } elseif {[dict get $expected $name] ne [$master getName]} {
    fault "macro $name is a [$master getName], not a [dict get $expected $name]"
  } else {
    record macro $name [$master getName]
    lappend macros $inst
  }
}
foreach name [dict keys $expected] {
  if {[$block findInst $name] eq "NULL"} {
    fault "macro $name is not in the layout"
  }
}

proc bus_terms {inst bus} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(\w+)(\[[0-9]+\])?$} [[$iterm getMTerm] getName] -> base] && $base eq $bus} {
      lappend terms $iterm
    }
  }
  return $terms
}

# open outputs: the other pins on each one's net
foreach inst $macros {
  foreach bus $::env(SRAM_BUDGET_OPEN) {
    foreach iterm [bus_terms $inst $bus] {
      set net [$iterm getNet]
      set others 0
      if {$net ne "NULL"} {
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      record open [$inst getName] [[$iterm getMTerm] getName] $others
    }
  }
}

# A report's text. with_output_to_variable returns nothing when called inside a proc, so the timer's own
# redirection is used.
proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc timer_pin {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL"} {
    error "the timer has no pin [$iterm getName]"
  }
  return $pin
}

# Tied inputs: the timer's constant at the pin, and the value and source found by following the net back
# through buffers and inverters to a tie cell or a supply net.
proc tie_source {iterm} {
  set inverted 0
  set stages 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list - unconnected - $stages]
    }
    if {[$net getSigType] in {POWER GROUND}} {
      set value [expr {([$net getSigType] eq "POWER") != $inverted}]
      return [list $value [$net getName] supply $stages]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list - [$net getName] undriven $stages]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [timer_pin $driver]
    set cell [[$pin instance] liberty_cell]
    set port [$pin liberty_port]
    set function [expr {$port eq "NULL" ? "" : [$port function]}]
    set source [get_full_name $pin]
    if {$function in {0 1}} {
      return [list [expr {$function != $inverted}] $source $master $stages]
    }
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return [list - $source $master $stages]
    }
    if {[$cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    incr stages
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}

foreach inst $macros {
  foreach bus $::env(SRAM_BUDGET_TIED) {
    foreach iterm [bus_terms $inst $bus] {
      set constant [sta::pin_sim_logic_value [timer_pin $iterm]]
      record tie [$inst getName] [[$iterm getMTerm] getName] $constant {*}[tie_source $iterm]
    }
  }
}

# Parasitics of every timed net. The extractor writes no net for a driver without a load (the open dout0 pins
# among them), and the timer times no path through it, so only drivers with a load count.
set text [report_text report_parasitic_annotation -report_unannotated]
set counted 0
set headings 0
set drivers {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr counted $count
    incr headings
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    lappend drivers $driver
  } elseif {![regexp {^(  \S+)?$} $line]} {
    fault "unparsed line in the parasitic annotation report: $line"
  }
}
if {$headings != 2 || [llength $drivers] != $counted} {
  fault "the parasitic annotation report counts $counted drivers in $headings lines and lists [llength $drivers]"
}
set missing {}
foreach driver $drivers {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    fault "the parasitic annotation report lists $driver, which the timer cannot find"
    continue
  }
  set loaded 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
    }
  }
  $pins finish
  if {$loaded} {
    set net [$pin net]
    lappend missing [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] [get_full_name $pin]
  }
}
record annotation [llength $drivers] [expr {[llength $missing] / 2}] {*}[lrange [concat $missing - -] 0 1]

# pulse widths that the constraints ask, as the timer wrote them back
set widths [dict create]
set channel [open $::env(CHECK_CONSTRAINTS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_min_pulse_width(?: -(high|low))? (\S+) \[get_pins \{([^\}]*)\}\]$} $line -> level width pins]} {
    foreach pin $pins {
      foreach phase [expr {$level eq "" ? {high low} : $level}] {
        dict set widths $pin $phase $width
      }
    }
  }
}
close $channel

# Clock arrivals at a pin, by clock, edge of the pin and side: {clock edge side} -> arrival. The timer
# keeps one path tag per clock, edge and side at a clock pin.
proc clock_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        set key [list $clock $edge $side]
        if {[dict exists $found $key]} {
          set arrival [tcl::mathfunc::$side $arrival [dict get $found $key]]
        }
        dict set found $key $arrival
      }
      $paths finish
    }
  }
  return $found
}

proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# library arcs of a role between two macro pins that end in the given edge, as pairs of timing edge and arc
proc macro_arc {from to role edge} {
  set found {}
  foreach timing_edge [get_timing_edges -from $from -to $to] {
    if {[$timing_edge role] ne $role} {
      continue
    }
    foreach arc [$timing_edge timing_arcs] {
      if {[$arc to_edge_name] eq $edge} {
        lappend found [list $timing_edge $arc]
      }
    }
  }
  return $found
}

# The table inputs of a library arc as the delay calculator took them: the variable names and values of its
# first table, such as input_net_transition and total_output_net_capacitance.
proc arc_conditions {from to arc} {
  set marks {rise ^ fall v}
  set from_mark [dict get $marks [$arc from_edge_name]]
  set heading "[get_name $from] $from_mark -> [get_name $to] [dict get $marks [$arc to_edge_name]]"
  set text [report_text report_dcalc -from $from -to $to -$::side -digits 6]
  set conditions {}
  set inside 0
  foreach line [split $text \n] {
    if {$line eq $heading} {
      set inside 1
    } elseif {$inside && [regexp {^(?:-+|\|)\s+(\w+) = (\S+)$} $line -> variable value]} {
      lappend conditions $variable $value
    } elseif {$inside && [llength $conditions]} {
      break
    }
  }
  if {![llength $conditions]} {
    fault "[get_full_name $to]: no table inputs for the arc $heading"
  }
  return $conditions
}

# Read data: the worst path through each output pin on each edge, its slack, the arrivals at the pin and
# at the clock pin on that path's clock, and the library arc's own delay.
proc read_figures {inst clock_pin pin arrivals} {
  set name [$inst getName]
  set term [get_name $pin]
  foreach edge {rise fall} {
    set end [worst_end -${edge}_through $pin -path_delay $::side]
    set arcs [macro_arc $clock_pin $pin "Reg Clk to Q" $edge]
    if {$end eq ""} {
      fault "$name/$term $edge: no timed path"
      continue
    }
    if {[llength $arcs] != 1} {
      fault "$name/$term $edge: [llength $arcs] library arcs from [get_name $clock_pin]"
      continue
    }
    lassign [lindex $arcs 0] timing_edge arc
    set clock [get_name [get_property $end startpoint_clock]]
    set key [list $clock [$arc from_edge_name] $::side]
    if {![dict exists $arrivals $key]} {
      fault "$name/$term $edge: no $clock arrival at [get_name $clock_pin]"
      continue
    }
    set arrival ""
    foreach point [get_property $end points] {
      if {[get_property $point pin] eq $pin} {
        set arrival [get_property $point arrival]
      }
    }
    if {$arrival eq ""} {
      fault "$name/$term $edge: the worst path does not pass the pin"
      continue
    }
    set raw [sta::time_sta_ui [lindex [$timing_edge arc_delays $arc] 0]]
    record read $name $term $edge [get_property $end slack] $arrival [dict get $arrivals $key] $raw \
      [get_full_name [get_property $end endpoint]] $clock {*}[arc_conditions $clock_pin $pin $arc]
  }
}

# Input pins: the worst setup or hold check on each edge, its slack, its margin as timed (derated) and the
# library check arc's own value.
proc check_figures {inst clock_pin pin} {
  set name [$inst getName]
  set term [get_name $pin]
  set role [dict get {max setup min hold} $::side]
  foreach edge {rise fall} {
    set end [worst_end -${edge}_to $pin -path_delay $::side]
    set arcs [macro_arc $clock_pin $pin $role $edge]
    if {$end eq "" || ![$end is_check]} {
      fault "$name/$term $edge: no timed $role check"
      continue
    }
    if {[llength $arcs] != 1} {
      fault "$name/$term $edge: [llength $arcs] $role arcs from [get_name $clock_pin]"
      continue
    }
    lassign [lindex $arcs 0] timing_edge arc
    set raw [sta::time_sta_ui [lindex [$timing_edge arc_delays $arc] 0]]
    record check $name $term $edge $role [get_property $end slack] [sta::time_sta_ui [$end margin]] $raw \
      [get_full_name [get_property $end startpoint]] [get_name [get_property $end endpoint_clock]] \
      {*}[arc_conditions $clock_pin $pin $arc]
  }
}

# Pulse widths: the shortest high and low phase of each clock at the pin, from the latest opening and the
# earliest closing edge, against the view's width arc and the width that the constraints ask.
proc width_figures {inst clock_pin arrivals} {
  set name [$inst getName]
  set term [get_name $clock_pin]
  set views [dict create]
  foreach {level opening} {high rise low fall} {
    set arcs [macro_arc $clock_pin $clock_pin width [dict get {rise fall fall rise} $opening]]
    if {[llength $arcs] != 1} {
      fault "$name/$term $level: [llength $arcs] width arcs"
      continue
    }
    lassign [lindex $arcs 0] timing_edge arc
    dict set views $level [sta::time_sta_ui [lindex [$timing_edge arc_delays $arc] 0]]
  }
  set clocks [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    fault "$name/$term: no clock"
  }
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    foreach {level opening closing} {high rise fall low fall rise} {
      set opened [list $clock $opening max]
      set closed [list $clock $closing min]
      if {![dict exists $arrivals $opened] || ![dict exists $arrivals $closed]} {
        fault "$name/$term $level: no $clock arrival of both edges"
        continue
      }
      set phase [expr {fmod([dict get $arrivals $closed] - [dict get $arrivals $opened], $period)}]
      if {$phase < 0} {
        set phase [expr {$phase + $period}]
      }
      if {[dict exists $views $level]} {
        record width $name $term $clock $level [format %.6f $phase] [dict get $views $level] $period
      }
    }
  }
  foreach level {high low} {
    if {[dict exists $::widths [get_full_name $clock_pin] $level]} {
      record pulse $name $term $level [dict get $::widths [get_full_name $clock_pin] $level]
    }
  }
}

# Minimum period: the view's arc, which the timer does not derate, against the period of each clock at the pin
proc period_figures {inst clock_pin} {
  set name [$inst getName]
  set term [get_name $clock_pin]
  set view ""
  foreach edge {rise fall} {
    foreach found [macro_arc $clock_pin $clock_pin period $edge] {
      lassign $found timing_edge arc
      foreach delay [$timing_edge arc_delays $arc] {
        set delay [sta::time_sta_ui $delay]
        if {$view eq "" || $delay > $view} {
          set view $delay
        }
      }
    }
  }
  if {$view eq ""} {
    fault "$name/$term: no minimum period arc"
    return
  }
  foreach clock [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]] {
    record period $name $term $clock [get_property [get_clocks $clock] period] $view
  }
}

# clock pin slews and the load on the clock gate output that drives the pin
proc clock_conditions {inst clock_pin} {
  set net [get_nets -of_objects $clock_pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fault "[get_full_name $clock_pin]: [llength $drivers] drivers on its net"
    return
  }
  set load [expr {[$net capacitance [sta::cmd_scene] $::side] * 1e15}]
  record clock [$inst getName] [get_name $clock_pin] [get_property $clock_pin slew_${::side}_rise] \
    [get_property $clock_pin slew_${::side}_fall] [format %.6f $load] [get_full_name $drivers]
}

foreach inst $macros {
  set name [$inst getName]
  foreach port [list $::env(SRAM_BUDGET_WRITE_PORT) $::env(SRAM_BUDGET_READ_PORT)] {
    set buses [lassign $port clock_term]
    set clock_pin [get_pins $name/$clock_term]
    set arrivals [clock_arrivals $clock_pin]
    width_figures $inst $clock_pin $arrivals
    period_figures $inst $clock_pin
    clock_conditions $inst $clock_pin
    foreach bus $buses {
      foreach iterm [bus_terms $inst $bus] {
        set pin [timer_pin $iterm]
        if {[$iterm isOutputSignal]} {
          read_figures $inst $clock_pin $pin $arrivals
        } else {
          check_figures $inst $clock_pin $pin
        }
      }
    }
  }
}

# the axes of the view's table templates, in the library's units
foreach library $::env(CHECK_LIBS) {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set masters {}
  foreach {whole master} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    if {$master in [dict values $expected]} {
      lappend masters $master
    }
  }
  if {![llength $masters]} {
    continue
  }
  regexp {\ytime_unit\s*:\s*"?(\w+)"?} $text -> time_unit
  regexp {\ycapacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> scale cap_unit
  foreach {whole template body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    set axes {}
    foreach index {1 2} {
      if {![regexp "variable_$index\\s*:\\s*(\\w+)" $body -> variable]
          || ![regexp "index_$index\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
        continue
      }
      set values [lmap value [split $values ,] {string trim $value}]
      lappend axes $variable [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }
    foreach master $masters {
      record axes $master $template $time_unit $scale$cap_unit {*}$axes
    }
  }
}

record end
close $figures
