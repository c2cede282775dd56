# ----------------------------------------------------------------------------
# rxm.toml : sign-off configuration of the receiver block
# ----------------------------------------------------------------------------
include = "signoff/rxm.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/rxm.v"
def   = "build/layout/5_detail.def"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_macros.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sram_macros.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rxm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxm_shift.sdc"]
