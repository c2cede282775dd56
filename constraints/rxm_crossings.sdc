# ----------------------------------------------------------------------------
# rxm_crossings.sdc : clock-domain crossing bounds of the rxm block
# ----------------------------------------------------------------------------
# Each crossing is bounded by one core period, from its source register to
# the first register of the receiving domain, without a hold check. The
# exceptions name pins, not clocks, because shift mode drives all three
# domains from one scan clock and keeps them. There they become false hold
# paths inside scan_clk, which end on D pins that a scan flop ignores while
# scan_en is high; the Lanai-RXM Receiver Block specification, section 8,
# gives the argument.
set crossing_ns 12.5

# ----------------------------------------------------------------------------
# Sample FIFO: clk_smp to clk_core
# ----------------------------------------------------------------------------
set write_gray_sources [get_pins {u_sample_fifo.write_gray*/CLK}]
set write_gray_stages  [get_pins {u_sample_fifo.u_write_gray_sync.stage1*/D}]
set fifo_words         [get_pins {u_sample_fifo.memory*/CLK}]
set fifo_readers       [get_pins {u_sample_fifo.sample_i*/D u_sample_fifo.sample_q*/D}]

# The Gray write pointer changes one bit at a time and each bit is synchronized.
set_max_delay $crossing_ns -ignore_clock_latency -from $write_gray_sources -to $write_gray_stages
# The write pointer is asynchronous to the core and needs no hold check.
set_false_path -hold -from $write_gray_sources -to $write_gray_stages

# The write side's reset level is one bit into its own core synchronizer.
set write_reset_source [get_pins {u_sample_fifo.u_write_reset.stage2*/CLK}]
set write_reset_stage  [get_pins {u_sample_fifo.u_sample_reset_sync.stage1*/D}]
set_max_delay $crossing_ns -ignore_clock_latency -from $write_reset_source -to $write_reset_stage
set_false_path -hold -from $write_reset_source -to $write_reset_stage

# FIFO words are read only after the synchronized write pointer shows them written.
set_max_delay $crossing_ns -ignore_clock_latency -from $fifo_words -to $fifo_readers
# FIFO words need no hold check, since they are held while read.
set_false_path -hold -from $fifo_words -to $fifo_readers

# ----------------------------------------------------------------------------
# Sample FIFO: clk_core to clk_smp
# ----------------------------------------------------------------------------
set read_gray_sources [get_pins {u_sample_fifo.read_gray*/CLK}]
set read_gray_stages  [get_pins {u_sample_fifo.u_read_gray_sync.stage1*/D}]

# The Gray read pointer changes one bit at a time and each bit is synchronized.
set_max_delay $crossing_ns -ignore_clock_latency -from $read_gray_sources -to $read_gray_stages
# The read pointer is asynchronous to clk_smp and needs no hold check.
set_false_path -hold -from $read_gray_sources -to $read_gray_stages

# ----------------------------------------------------------------------------
# Register file sides
# ----------------------------------------------------------------------------
# The register file runs on pclk except its core side, u_apb_regs.u_core,
# which runs on the free branch of clk_core.
set pclk_side_cells {}
set pclk_side_clocks {}
foreach cell [get_cells {u_apb_regs.*}] {
    if {![string match {u_apb_regs.u_core.*} [get_full_name $cell]]} {
        lappend pclk_side_cells $cell
    }
}
foreach pin [get_pins {u_apb_regs.*/CLK}] {
    if {![string match {u_apb_regs.u_core.*} [get_full_name $pin]]} {
        lappend pclk_side_clocks $pin
    }
}
set core_side_cells [get_cells {u_apb_regs.u_core.*}]

# ----------------------------------------------------------------------------
# Register file: pclk to clk_core
# ----------------------------------------------------------------------------
set request_stages [get_pins {u_apb_regs.u_core.u_request_sync.stage1*/D u_apb_regs.u_core.u_done_seen_sync.stage1*/D
                              u_apb_regs.u_core.u_alive_seen_sync.stage1*/D}]

# The request, done-seen and alive-seen levels of four-phase handshakes are
# synchronized.
set_max_delay $crossing_ns -ignore_clock_latency -to $request_stages
# The handshake levels are asynchronous to the core and need no hold check.
set_false_path -hold -to $request_stages

# Held configuration, store address and request kind stay stable while the
# request is up, and the core side reads them only after the synchronized request.
set_max_delay $crossing_ns -ignore_clock_latency -from $pclk_side_clocks -to $core_side_cells
# Held words need no hold check, since they are stable when read.
set_false_path -hold -from $pclk_side_clocks -to $core_side_cells

# ----------------------------------------------------------------------------
# Register file: clk_core to pclk
# ----------------------------------------------------------------------------
set status_stages [get_pins {u_apb_regs.u_answer_sync.stage1*/D u_apb_regs.u_core_alive_sync.stage1*/D
                             u_apb_regs.g_state_sync*.u_sync.stage1*/D u_apb_regs.u_arm_waiting_sync.stage1*/D
                             u_apb_regs.u_done_sync.stage1*/D u_apb_regs.u_sample_reset_sync.stage1*/D}]

# The answer, alive, Gray state, arm-waiting, done and sample-reset levels
# are synchronized to pclk.
set_max_delay $crossing_ns -ignore_clock_latency -to $status_stages
# The status levels are asynchronous to pclk and need no hold check.
set_false_path -hold -to $status_stages

# the units that send results, the refusal flag and store words
set core_senders [get_pins {u_replay_sequencer.*/CLK u_capture_writer.*/CLK u_stf_detector.*/CLK
                            u_joint_estimator.*/CLK u_equalizer.*/CLK u_apb_regs.u_core.*/CLK}]

# Results are held by the units from done until the next accepted arm, and
# the pclk side copies them on the synchronized done. The refusal flag and
# the store word are held while the answer is up, and the pclk side reads
# them only after the synchronized answer.
set_max_delay $crossing_ns -ignore_clock_latency -from $core_senders -to $pclk_side_cells
# Results and answers need no hold check, since they are stable when read.
set_false_path -hold -from $core_senders -to $pclk_side_cells
