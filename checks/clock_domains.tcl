source [file dirname [info script]]/read_layout.tcl

set mode $::env(CHECK_MODE)
set rows [open $::env(CHECK_ROWS) w]

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# the clock each source gives its registers in this mode: a tree by the hierarchy of its root cell, or a
# clock port
set expected [dict create]
foreach rule $::env(CLOCK_DOMAINS) {
  lassign [split $rule =] source clock
  dict set expected $source $clock
}

proc clock_input {master} {
  if {[regexp {__(clk)?buf_|__(clk)?inv_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
    return A
  }
  if {[regexp {__s?dlclkp_} $master]} {
    return CLK
  }
  return ""
}

# source of a clock pin: back through buffers, inverters and clock gates to a cell of a source's hierarchy
# or to a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    foreach source [dict keys $::expected] {
      if {[string match $source.* $name]} {
        return $source
      }
    }
    set master [[$inst getMaster] getName]
    set input [clock_input $master]
    if {$input eq ""} {
      return "$name ($master)"
    }
    set net [[$inst findITerm $input] getNet]
  }
  return "loop"
}

proc clock_set {clocks} {
  if {![llength $clocks]} {
    return none
  }
  return [join [lsort -unique $clocks] +]
}

# clocks that the clock network brings to each pin, and the clocks of its arrivals
set network [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend network [get_full_name $pin] [get_name $clock]
  }
}

set registers [all_registers -clock_pins]
if {![llength $registers]} {
  error "no register clock pins in the layout"
}
set counts [dict create]
foreach pin $registers {
  set name [get_full_name $pin]
  set arrival {}
  foreach clock [get_property $pin clocks] {
    lappend arrival [get_name $clock]
  }
  set reached [expr {[dict exists $network $name] ? [dict get $network $name] : {}}]

  set source [clock_source [sta::sta_to_db_pin $pin]]
  set rule [expr {[dict exists $expected $source] ? [dict get $expected $source] : "unknown"}]
  regsub {_[0-9]+$} [lindex [split $name ./] 0] {} group
  dict incr counts [list $group [string map {" " _} $source] $rule [clock_set $reached] [clock_set $arrival]]
}

dict for {key count} $counts {
  puts $rows "row $mode [join $key] $count"
}
puts $rows "registers $mode [llength $registers]"
close $rows
