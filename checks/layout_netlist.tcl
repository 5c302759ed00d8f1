source [file dirname [info script]]/read_layout.tcl

# cells without function: taps, fill and decaps
set physical [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match *decap* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
set physical [lsort [dict keys $physical]]
puts "netlist: leaves out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
