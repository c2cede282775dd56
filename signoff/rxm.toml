# ----------------------------------------------------------------------------
# rxm.toml : sign-off configuration of the receiver block
# ----------------------------------------------------------------------------
include = ["signoff/rxm.limits.toml", "signoff/rxm.$feed.toml"]
design  = "design.json"

# The layout folder may be another run's: -D layout=build/NAME. The supply
# feed is at both ends of the met5 straps, or at the west ends alone with
# -D feed=sources_west.
[vars]
layout = "build/layout"
feed   = "sources"

[files]
synth = "build/synth/rxm.v"
def   = "$layout/10_final.def"
gds   = "$layout/rxm.gds"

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
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed, so the two low address bits select nothing, and no writable register is wider than 20 bits (POWER_MIN), so write data bits 31 to 20 are not stored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Single status bits and the FIFO's Gray pointers pass two-flop synchronizers.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_regs.request"]
gated_by = ["u_apb_regs.request_store"]
reason   = "the request level into a two-flop synchronizer; its kind (arm or store read) is held stable from before the level rises until the answer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.done_seen", "u_apb_regs.alive_seen", "u_apb_regs.u_core.answer",
          "u_apb_regs.u_core.arm_waiting", "u_apb_regs.u_core.core_alive", "u_apb_regs.u_core.done_level",
          "u_apb_regs.u_core.sample_reset_flag", "u_apb_regs.u_core.state_code",
          "u_sample_fifo.read_gray", "u_sample_fifo.write_gray"]
reason = "answer, done, alive and status levels and the FIFO's Gray pointers, each bit into its own two-flop synchronizer"

# Each domain's reset is released through its own synchronizer; the core
# also synchronizes the sample side's reset register.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_smp_n", "presetn", "u_sample_fifo.u_write_reset.stage2"]
reason = "asynchronous assertion, release through a reset synchronizer in each receiving domain"

# Held words: the sender keeps each word stable from before its level or
# pointer changes until the receiver has taken it on the synchronized edge.
[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.memory"]
to     = ["u_sample_fifo.sample_i", "u_sample_fifo.sample_q"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_threshold", "u_apb_regs.held_hold", "u_apb_regs.held_power_min",
          "u_apb_regs.held_pretrigger", "u_apb_regs.held_symbols", "u_apb_regs.held_modulation",
          "u_apb_regs.held_ltf_min", "u_apb_regs.held_store_address", "u_apb_regs.request_store"]
reason = "configuration and store address held in pclk registers, copied by the core on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_capture_writer.trigger_address", "u_replay_sequencer.data_symbols", "u_replay_sequencer.ltf_start",
          "u_replay_sequencer.end_code", "u_stf_detector.u_cordic.cfo_coarse",
          "u_joint_estimator.u_solve.cfo_residual", "u_joint_estimator.u_solve.sfo_slope",
          "u_joint_estimator.u_solve.timing_slope", "u_joint_estimator.u_solve.phase_common",
          "u_joint_estimator.u_exponent.exponent", "u_equalizer.u_evm.evm_sum", "u_equalizer.u_evm.evm_count"]
reason = "results held in core registers until the next done, copied by the pclk side on the synchronized done edge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_core.answer_refused", "u_joint_estimator.u_store.port1_read_data"]
reason = "the answer to a store read or an arm, held while the answer level is up and read on its synchronized edge"

# In shift every clock port carries one tester clock, and each port reset
# bypasses its synchronizer by scan_mode.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_smp_n", "presetn"]
reason = "in scan mode the port resets reach the flops directly; the tester holds them inactive while it shifts"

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
# taken between 10 and 90% of the swing, which is 30 ps in the kit's 20 to 80%
# tables. Mask pins have a tie cell of their own and do not switch. Each
# address pin has a clkinv_8 against it and a buf_8 behind that, and
# 45 of the 88 meet the limit at every corner. The pins below miss it at the
# slow corner alone, in the sign-off extraction or the hand-off one, by 0.002
# to 4.16 ps (run A4, the layout of release 1.6; 37 of them in both). Their
# inverters, the strongest approved, see inputs of 77.3 to 82.6 ps and loads
# of 7.4 to 9.6 fF with the access wires. They meet it at the typical and
# fast corners (28.4 and 21.5 ps at worst in the hand-off extraction). They
# are held to the constraints' 0.75 ns.
[[timing.macro_pin]]
name   = [
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[0].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[1].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[2].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[3].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[4].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[5].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[1]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[2]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[3]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[4]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[5]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[6]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[7]",
    "g_bank[6].u_capture_bank.u_sram.u_macro/addr0[8]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[0]",
    "g_bank[7].u_capture_bank.u_sram.u_macro/addr0[1]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[0]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[2]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[6]",
    "u_joint_estimator.u_store.u_store.u_macro/addr0[7]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[0]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[2]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[4]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[5]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[6]",
    "u_joint_estimator.u_store.u_store.u_macro/addr1[7]"
]
reason = "40 ps (10 to 90%) limit of the typical-only macro Liberty, missed at the slow corner alone by 0.002 to 4.16 ps (run A4) with a clkinv_8 against the pin and a buf_8 behind it; met at typical (28.4 ps) and fast (21.5 ps)"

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
