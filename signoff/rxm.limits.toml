# rxm.limits.toml: sign-off limits of the Lanai-RXM receiver block

kind  = "block"
kit   = "sky130hd"
cells = 76000                  # twice the first estimate of 38,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 12.5            # crossings and asynchronous inputs

# functional clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "clk_smp"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift, one clock on the three clock ports
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# sample input, west edge
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 22.0]

# output stream and detect strobe, east edge
[[timing.port]]
name     = "rx_tready"
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "rx_*"
modes     = ["func"]
output_ns = [0.0, 6.0]

# APB, north edge
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# bench figures
[[goal]]
figure = "bench_max_analysis_cycles"
max    = 8600

[[goal]]
figure = "bench_max_detect_latency_cycles"
max    = 16

# outline, fixed at RTL freeze: die 3,305.10 x 2,075.36 um
[[goal]]
figure = "die_area_um2"
min    = 6859000
max    = 6859600
