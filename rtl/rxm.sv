// ----------------------------------------------------------------------------
// rxm.sv : Lanai-RXM receiver block top level
// ----------------------------------------------------------------------------
module rxm #(
    parameter int MF_TAPS_PER_CYCLE = 16
) (
    // sample input, west edge
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        smp_valid,

    // output stream and detect, east edge
    output logic [31:0] rx_tdata,
    output logic        rx_tvalid,
    output logic        rx_tlast,
    input  logic        rx_tready,
    output logic        rx_detect,

    // APB, north edge
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // core clock and scan, south edge
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clock branches and reset
    // ------------------------------------------------------------------------
    logic       rst_n;
    logic       clk_free;
    logic       clk_sample;
    logic       clk_detector;
    logic       clk_mf;
    logic [7:0] clk_bank;
    logic       clk_analysis;
    logic       clk_store;

    logic       sample_enable;
    logic       detector_enable;
    logic       detector_second;
    logic       mf_enable;
    logic [7:0] bank_enable;
    logic       analysis_enable;
    logic       store_enable;

    assign clk_free = clk_core;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_n)
    );

    clock_gate u_sample_gate (
        .clk         (clk_core),
        .enable      (sample_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_sample)
    );

    clock_gate u_detector_gate (
        .clk         (clk_core),
        .enable      (detector_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_detector)
    );

    clock_gate u_mf_gate (
        .clk         (clk_core),
        .enable      (mf_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_mf)
    );

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_gate
        clock_gate u_gate (
            .clk         (clk_core),
            .enable      (bank_enable[bank]),
            .test_enable (scan_en),
            .gated_clk   (clk_bank[bank])
        );
    end

    clock_gate u_analysis_gate (
        .clk         (clk_core),
        .enable      (analysis_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_analysis)
    );

    clock_gate u_store_gate (
        .clk         (clk_core),
        .enable      (store_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_store)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------
    logic [7:0]  cfg_threshold;
    logic [7:0]  cfg_hold;
    logic [19:0] cfg_power_min;
    logic [11:0] cfg_pretrigger;
    logic [5:0]  cfg_symbols;
    logic [1:0]  cfg_modulation;
    logic [15:0] cfg_ltf_min;
    logic [1:0]  arm_count;

    logic        sample_request;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic        sample_parity;
    logic        sample_reset_active;

    logic        detect_enable;
    logic [1:0]  detect_count;
    logic [1:0]  matched_detect_count;
    logic [19:0] cfo_coarse;
    logic [1:0]  ltf_done_count;
    logic        ltf_valid;
    logic [8:0]  ltf_peak_offset;

    logic [1:0]  writer_state;
    logic        write_active;
    logic [2:0]  write_bank;
    logic [8:0]  write_addr;
    logic [23:0] write_data;
    logic [1:0]  capture_count;
    logic        capture_aborted;
    logic [11:0] trigger_address;
    logic [11:0] capture_start;

    logic [1:0]  analysis_count;
    logic [11:0] read_address;
    logic        read_enable;
    logic [23:0] bank_read_data [8];
    logic [5:0]  data_symbols;
    logic [11:0] ltf_start;
    logic        solve_request;
    logic        solve_done;
    logic [19:0] cfo_residual;

    logic        replay_valid;
    logic [11:0] replay_i;
    logic [11:0] replay_q;
    logic [11:0] replay_position;
    logic [5:0]  replay_index;
    logic [1:0]  replay_kind;
    logic [5:0]  replay_symbol;
    logic        replay_pass;

    logic        rotated_valid;
    logic [12:0] rotated_i;
    logic [12:0] rotated_q;
    logic [1:0]  rotated_kind;
    logic [5:0]  rotated_symbol;
    logic        rotated_pass;

    logic        bin_valid;
    logic [15:0] bin_i;
    logic [15:0] bin_q;
    logic [5:0]  bin_index;
    logic [1:0]  bin_kind;
    logic [5:0]  bin_symbol;
    logic        bin_pass;

    logic [19:0] phase_common;
    logic [19:0] timing_slope;
    logic [31:0] sfo_slope;
    logic [4:0]  recip_exp;
    logic [3:0]  end_code;

    logic        equalizer_read_enable;
    logic [7:0]  equalizer_read_address;
    logic [31:0] equalizer_read_data;

    logic        point_valid;
    logic [31:0] point_data;
    logic        point_last;
    logic [31:0] evm_sum;
    logic [15:0] evm_count;

    logic        stall;
    logic        store_read_request;
    logic [7:0]  store_read_address;
    logic [31:0] store_read_data;
    logic        store_read_ack;
    logic        capture_pending;
    logic        analysis_active;

    // ------------------------------------------------------------------------
    // Gate enables
    // ------------------------------------------------------------------------
    gate_control u_gate_control (
        .clk_free             (clk_free),
        .rst_n                (rst_n),
        .sample_request       (sample_request),
        .detect_count         (detect_count),
        .matched_detect_count (matched_detect_count),
        .ltf_done_count       (ltf_done_count),
        .write_active         (write_active),
        .write_bank           (write_bank),
        .capture_count        (capture_count),
        .analysis_count       (analysis_count),
        .stall                (stall),
        .store_read_request   (store_read_request),
        .store_read_ack       (store_read_ack),
        .sample_enable        (sample_enable),
        .detector_enable      (detector_enable),
        .detector_second      (detector_second),
        .mf_enable            (mf_enable),
        .bank_enable          (bank_enable),
        .analysis_enable      (analysis_enable),
        .store_enable         (store_enable),
        .capture_pending      (capture_pending),
        .analysis_active      (analysis_active),
        .rx_detect            (rx_detect)
    );

    // ------------------------------------------------------------------------
    // Acquisition
    // ------------------------------------------------------------------------
    sample_fifo u_sample_fifo (
        .clk_smp             (clk_smp),
        .rst_smp_n           (rst_smp_n),
        .smp_i               (smp_i),
        .smp_q               (smp_q),
        .smp_valid           (smp_valid),
        .clk_free            (clk_free),
        .clk_sample          (clk_sample),
        .rst_core_n          (rst_core_n),
        .rst_n               (rst_n),
        .scan_mode           (scan_mode),
        .sample_enable       (sample_enable),
        .sample_request      (sample_request),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .sample_parity       (sample_parity),
        .sample_reset_active (sample_reset_active)
    );

    stf_detector u_stf_detector (
        .clk_sample           (clk_sample),
        .clk_detector         (clk_detector),
        .rst_n                (rst_n),
        .detector_second      (detector_second),
        .sample_i             (sample_i),
        .sample_q             (sample_q),
        .detect_enable        (detect_enable),
        .cfg_threshold        (cfg_threshold),
        .cfg_hold             (cfg_hold),
        .cfg_power_min        (cfg_power_min),
        .detect_count         (detect_count),
        .matched_detect_count (matched_detect_count),
        .cfo_coarse           (cfo_coarse)
    );

    ltf_timing #(
        .MF_TAPS_PER_CYCLE   (MF_TAPS_PER_CYCLE)
    ) u_ltf_timing (
        .clk_mf              (clk_mf),
        .rst_n               (rst_n),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .sample_parity       (sample_parity),
        .detect_count        (matched_detect_count),
        .cfg_ltf_min         (cfg_ltf_min),
        .ltf_done_count      (ltf_done_count),
        .ltf_valid           (ltf_valid),
        .ltf_peak_offset     (ltf_peak_offset)
    );

    capture_writer u_capture_writer (
        .clk_sample          (clk_sample),
        .rst_n               (rst_n),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .arm_count           (arm_count),
        .cfg_pretrigger      (cfg_pretrigger),
        .detect_count        (detect_count),
        .sample_reset_active (sample_reset_active),
        .detect_enable       (detect_enable),
        .writer_state        (writer_state),
        .write_active        (write_active),
        .write_bank          (write_bank),
        .write_addr          (write_addr),
        .write_data          (write_data),
        .capture_count       (capture_count),
        .capture_aborted     (capture_aborted),
        .trigger_address     (trigger_address),
        .capture_start       (capture_start)
    );

    // ------------------------------------------------------------------------
    // Capture banks
    // ------------------------------------------------------------------------
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        capture_bank #(
            .BANK            (bank)
        ) u_capture_bank (
            .clk_bank        (clk_bank[bank]),
            .rst_n           (rst_n),
            .write_active    (write_active),
            .write_bank      (write_bank),
            .write_addr      (write_addr),
            .write_data      (write_data),
            .read_enable     (read_enable),
            .read_address    (read_address),
            .bank_read_data  (bank_read_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Replay
    // ------------------------------------------------------------------------
    replay_sequencer u_replay_sequencer (
        .clk_analysis        (clk_analysis),
        .rst_n               (rst_n),
        .capture_count       (capture_count),
        .capture_aborted     (capture_aborted),
        .capture_start       (capture_start),
        .cfg_pretrigger      (cfg_pretrigger),
        .cfg_symbols         (cfg_symbols),
        .ltf_valid           (ltf_valid),
        .ltf_peak_offset     (ltf_peak_offset),
        .solve_done          (solve_done),
        .analysis_count      (analysis_count),
        .read_enable         (read_enable),
        .read_address        (read_address),
        .bank_read_data      (bank_read_data),
        .data_symbols        (data_symbols),
        .ltf_start           (ltf_start),
        .solve_request       (solve_request),
        .end_code            (end_code),
        .replay_valid        (replay_valid),
        .replay_i            (replay_i),
        .replay_q            (replay_q),
        .replay_position     (replay_position),
        .replay_index        (replay_index),
        .replay_kind         (replay_kind),
        .replay_symbol       (replay_symbol),
        .replay_pass         (replay_pass)
    );

    derotator u_derotator (
        .clk_analysis        (clk_analysis),
        .rst_n               (rst_n),
        .cfo_coarse          (cfo_coarse),
        .cfo_residual        (cfo_residual),
        .replay_valid        (replay_valid),
        .replay_i            (replay_i),
        .replay_q            (replay_q),
        .replay_position     (replay_position),
        .replay_index        (replay_index),
        .replay_kind         (replay_kind),
        .replay_symbol       (replay_symbol),
        .replay_pass         (replay_pass),
        .rotated_valid       (rotated_valid),
        .rotated_i           (rotated_i),
        .rotated_q           (rotated_q),
        .rotated_kind        (rotated_kind),
        .rotated_symbol      (rotated_symbol),
        .rotated_pass        (rotated_pass)
    );

    fft64 u_fft64 (
        .clk_analysis        (clk_analysis),
        .rst_n               (rst_n),
        .rotated_valid       (rotated_valid),
        .rotated_i           (rotated_i),
        .rotated_q           (rotated_q),
        .rotated_kind        (rotated_kind),
        .rotated_symbol      (rotated_symbol),
        .rotated_pass        (rotated_pass),
        .bin_valid           (bin_valid),
        .bin_i               (bin_i),
        .bin_q               (bin_q),
        .bin_index           (bin_index),
        .bin_kind            (bin_kind),
        .bin_symbol          (bin_symbol),
        .bin_pass            (bin_pass)
    );

    // ------------------------------------------------------------------------
    // Analysis
    // ------------------------------------------------------------------------
    joint_estimator u_joint_estimator (
        .clk_analysis           (clk_analysis),
        .clk_store              (clk_store),
        .rst_n                  (rst_n),
        .analysis_active        (analysis_active),
        .bin_valid              (bin_valid),
        .bin_i                  (bin_i),
        .bin_q                  (bin_q),
        .bin_index              (bin_index),
        .bin_kind               (bin_kind),
        .bin_symbol             (bin_symbol),
        .bin_pass               (bin_pass),
        .data_symbols           (data_symbols),
        .ltf_start              (ltf_start),
        .solve_request          (solve_request),
        .solve_done             (solve_done),
        .cfo_residual           (cfo_residual),
        .phase_common           (phase_common),
        .timing_slope           (timing_slope),
        .sfo_slope              (sfo_slope),
        .recip_exp              (recip_exp),
        .equalizer_read_enable  (equalizer_read_enable),
        .equalizer_read_address (equalizer_read_address),
        .equalizer_read_data    (equalizer_read_data),
        .store_read_request     (store_read_request),
        .store_read_address     (store_read_address),
        .store_read_data        (store_read_data),
        .store_read_ack         (store_read_ack)
    );

    equalizer u_equalizer (
        .clk_analysis           (clk_analysis),
        .rst_n                  (rst_n),
        .bin_valid              (bin_valid),
        .bin_i                  (bin_i),
        .bin_q                  (bin_q),
        .bin_index              (bin_index),
        .bin_kind               (bin_kind),
        .bin_symbol             (bin_symbol),
        .bin_pass               (bin_pass),
        .phase_common           (phase_common),
        .timing_slope           (timing_slope),
        .sfo_slope              (sfo_slope),
        .recip_exp              (recip_exp),
        .cfg_modulation         (cfg_modulation),
        .equalizer_read_enable  (equalizer_read_enable),
        .equalizer_read_address (equalizer_read_address),
        .equalizer_read_data    (equalizer_read_data),
        .point_valid            (point_valid),
        .point_data             (point_data),
        .point_last             (point_last),
        .evm_sum                (evm_sum),
        .evm_count              (evm_count)
    );

    stream_out u_stream_out (
        .clk_free            (clk_free),
        .clk_analysis        (clk_analysis),
        .rst_n               (rst_n),
        .analysis_active     (analysis_active),
        .analysis_enable     (analysis_enable),
        .replay_pass         (replay_pass),
        .point_valid         (point_valid),
        .point_data          (point_data),
        .point_last          (point_last),
        .stall               (stall),
        .rx_tdata            (rx_tdata),
        .rx_tvalid           (rx_tvalid),
        .rx_tlast            (rx_tlast),
        .rx_tready           (rx_tready)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    apb_regs u_apb_regs (
        .pclk                (pclk),
        .presetn             (presetn),
        .scan_mode           (scan_mode),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .apb_irq             (apb_irq),
        .clk_free            (clk_free),
        .rst_n               (rst_n),
        .cfg_threshold       (cfg_threshold),
        .cfg_hold            (cfg_hold),
        .cfg_power_min       (cfg_power_min),
        .cfg_pretrigger      (cfg_pretrigger),
        .cfg_symbols         (cfg_symbols),
        .cfg_modulation      (cfg_modulation),
        .cfg_ltf_min         (cfg_ltf_min),
        .arm_count           (arm_count),
        .writer_state        (writer_state),
        .capture_pending     (capture_pending),
        .analysis_active     (analysis_active),
        .sample_reset_active (sample_reset_active),
        .end_code            (end_code),
        .data_symbols        (data_symbols),
        .trigger_address     (trigger_address),
        .capture_start       (capture_start),
        .ltf_start           (ltf_start),
        .cfo_coarse          (cfo_coarse),
        .cfo_residual        (cfo_residual),
        .phase_common        (phase_common),
        .timing_slope        (timing_slope),
        .sfo_slope           (sfo_slope),
        .evm_sum             (evm_sum),
        .evm_count           (evm_count),
        .recip_exp           (recip_exp),
        .store_read_request  (store_read_request),
        .store_read_address  (store_read_address),
        .store_read_data     (store_read_data),
        .store_read_ack      (store_read_ack)
    );

endmodule
