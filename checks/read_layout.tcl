read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach name $::env(SRAM_NAMES) {
  read_lef $::env(VIEWS_DIR)/$name.lef
}
read_def $::env(CHECK_DEF)
