source [file dirname [info script]]/read_layout.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# a layout before detailed routing has no wires to extract, so the report estimates them from placement
if {$routed == 0} {
  puts "parasitics: no routed nets in $::env(CHECK_DEF)"
  exit 0
}

define_process_corner -ext_model_index 0 $::env(CHECK_CORNER)
extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
write_spef $::env(CHECK_SPEF)
puts "parasitics: $routed routed nets extracted with [file tail $::env(CHECK_RC_RULES)]"
