set_thread_count $env(SYNTH_THREADS)

read_liberty $env(SYNTH_CELL_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEF)
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

set_dont_use $env(SYNTH_DONT_USE)

# registers keep the names and values of the source, so the sign-off comparison with the RTL pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells are grouped by unit after optimizing across the borders, so flat names carry the instance path
set_keep_hierarchy -all -across

set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl {*}$parameters -top $env(SYNTH_TOP) $env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_STAGES)

report_results > $env(SYNTH_REPORTS)/results.txt
report_cell_usage -flat > $env(SYNTH_REPORTS)/cells.txt
report_estimate > $env(SYNTH_REPORTS)/estimate.txt
write_netlist -flat -paths $env(SYNTH_NETLIST)
