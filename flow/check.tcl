source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set faults 0

# macros inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$inst getName] leaves the core"
    incr faults
  }
  if {$x % $grid || $y % $grid} {
    puts "check: macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and the grid whole; cells reach the rails only once legalized
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check: supply $net: $message"
    incr faults
  }
}

# constraints
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
if {[file size $reports/unconstrained.txt] > 0} {
  puts "check: unconstrained endpoints, see $reports/unconstrained.txt"
  incr faults
}

if {$faults} {
  error "$faults faults in [file tail $::env(STAGE_INPUT)]"
}

# netlist for the equivalence check: no taps, no scan outputs
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) [file rootname $::env(STAGE_OUTPUT)].compare.v
