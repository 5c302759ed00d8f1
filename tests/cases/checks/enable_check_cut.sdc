# a blanket false path that takes the fast enable of the core clock select out of every check
set_false_path -to [get_pins u_occ_core.u_clock_select.u_gate/B2]
