# ----------------------------------------------------------------------------
# rxm.toml : sign-off configuration of the receiver block
# ----------------------------------------------------------------------------
include = ["signoff/rxm.limits.toml", "signoff/rxm.sources.toml"]
design  = "design.json"

[files]
synth = "build/synth/rxm.v"
def   = "build/layout/9_final.def"
gds   = "build/layout/rxm.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The layout reads each macro's LEF with a gate area on every input, which
# the kit's LEF lacks; the build writes that copy.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/lib/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_macros.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/lib/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sram_macros.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains by location"

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
# The macro Liberty gives the address and mask pins a 40 ps transition limit,
# which no approved cell meets at the slow corner. Each pin is driven by its
# own clkinv_8 placed against it, and the constraints hold it to 0.75 ns.
[[timing.macro_pin]]
name   = [
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/wmask0[0]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/wmask0[1]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/wmask0[2]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/wmask0[3]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[0]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[1]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[2]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[3]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[4]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[5]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[6]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[7]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[0]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[1]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[2]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[3]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[4]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[5]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[6]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[7]",
    "u_joint_estimator.u_store.u_store.u_macro/wmask0[0]",
    "u_joint_estimator.u_store.u_store.u_macro/wmask0[1]",
    "u_joint_estimator.u_store.u_store.u_macro/wmask0[2]",
    "u_joint_estimator.u_store.u_store.u_macro/wmask0[3]",
]
reason = "a 40 ps limit in the typical-only macro Liberty that no approved cell meets; each pin has its own clkinv_8 against it and the constraints' 0.75 ns limit"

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
