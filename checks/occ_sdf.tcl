source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "occ sdf: no routed nets in $::env(CHECK_DEF)"
  exit 1
}

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# parasitics
define_process_corner -ext_model_index 0 $::env(CHECK_CORNER)
extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)

# The board's driver and load only, because case analysis of a mode would leave the arcs from test_mode
# and scan_en at zero. The derates are taken off so that the simulation runs on the corner's own delays.
read_sdc $::env(CHECK_SDC)
unset_timing_derate
write_sdf -divider . -digits 4 {*}$::env(CHECK_SDF_OPTIONS) $::env(CHECK_SDF)

# netlist without taps, fill and decaps
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match *decap* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [lsort [dict keys $physical]] $::env(CHECK_NETLIST)

# the first register of each scan chain: the one whose scan input a scan_in port drives through buffers
set first {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend first [string map {\\ ""} [$inst getName]]
      } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
set file [open $::env(CHECK_SCAN_FIRST) w]
puts $file [join [lsort -unique $first] \n]
close $file
puts "occ sdf: [llength [lsort -unique $first]] first registers of scan chains"

puts "occ sdf: $routed routed nets extracted with [file tail $::env(CHECK_RC_RULES)], delays at the $::env(CHECK_CORNER) corner"
