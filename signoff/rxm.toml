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
# Port environment
# ----------------------------------------------------------------------------
# The specification sets the functional budgets. Drivers, loads, the scan
# port budgets and the budgets of the functional ports in shift follow the
# constraints, which give the reasons.
[[timing.port]]
name   = "clk_core"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name   = "clk_smp"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name   = "pclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name     = "rx_tready"
modes    = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "rx_*"
modes     = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rxm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxm_shift.sdc"]
