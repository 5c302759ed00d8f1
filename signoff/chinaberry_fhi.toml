include = "signoff/chinaberry_fhi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/chinaberry_fhi.v"
def = "build/flow/final/chinaberry_fhi.def"
gds = "build/flow/final/chinaberry_fhi.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
