source [file dirname [info script]]/setup.tcl

# Every signal pin takes the layer and shape that release 2.0 gave it, so that a top level wired to that
# release takes this layout unchanged. The table is made from that release's final DEF.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table [open $::env(PIN_TABLE)]
set placed 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: the table names $name, which the netlist lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [lmap value [list $x0 $y0 $x1 $y1] {$block micronsToDbu $value}]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
  $bpin setPlacementStatus PLACED
  incr placed
}
close $table

# a port that the table misses would be left unplaced
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no row in the table"
  }
}
puts "pins: $placed pins placed from the table"

save_stage
