# ============================================================================
# solano_lvp.toml : sign-off configuration of the base revision
# ============================================================================
include = "signoff/solano_lvp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/solano_lvp.v"
def = "build/flow/final/solano_lvp.def"
gds = "build/flow/final/solano_lvp.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/solano_lvp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/solano_lvp_shift.sdc"]
