// ----------------------------------------------------------------------------
// channel_miter.sv : channel estimate through its store, against a copy
// ----------------------------------------------------------------------------
// The copy is estimator_channel_variant, written by channel_variants.py. Each
// side has its own store ports with the multiplexers of joint_estimator, and
// the other users of those ports are inputs shared by both sides. The macros
// read free words (store_macro.sv). This is sound while both stores hold the
// same words, which their writes keep, and mismatch covers the macros' write
// pins too.
module channel_store_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        analysis_active,
    input  logic        channel_write_valid,
    input  logic [7:0]  channel_write_address,
    input  logic [31:0] channel_write_data,
    input  logic        channel_read_valid,
    input  logic [7:0]  channel_read_address,
    input  logic        record_valid,
    input  logic [7:0]  record_address,
    input  logic [31:0] record_data,
    input  logic        recip_request,
    input  logic        recip_write,
    input  logic [7:0]  recip_address,
    input  logic [31:0] recip_data,
    input  logic        equalizer_read_enable,
    input  logic [7:0]  equalizer_read_address,
    input  logic        store_read_request,
    input  logic [7:0]  store_read_address,
    output logic [31:0] port1_read_data
);

    logic        port0_valid;
    logic        port0_write;
    logic [7:0]  port0_address;
    logic [31:0] port0_data;
    logic [31:0] port0_read_data;
    logic        port1_valid;
    logic [7:0]  port1_address;
    logic        store_read_ack;

    // as in joint_estimator
    always_comb begin
        if (channel_write_valid) begin
            port0_write   = 1'b1;
            port0_address = channel_write_address;
            port0_data    = channel_write_data;
        end else if (record_valid) begin
            port0_write   = 1'b1;
            port0_address = record_address;
            port0_data    = record_data;
        end else begin
            port0_write   = recip_write;
            port0_address = recip_address;
            port0_data    = recip_data;
        end
    end

    assign port0_valid   = channel_write_valid || record_valid || recip_request;
    assign port1_valid   = channel_read_valid || equalizer_read_enable;
    assign port1_address = channel_read_valid ? channel_read_address : equalizer_read_address;

    estimator_store u_store (
        .clk_store          (clk),
        .rst_n              (rst_n),
        .analysis_active    (analysis_active),
        .port0_valid        (port0_valid),
        .port0_write        (port0_write),
        .port0_address      (port0_address),
        .port0_data         (port0_data),
        .port0_read_data    (port0_read_data),
        .port1_valid        (port1_valid),
        .port1_address      (port1_address),
        .port1_read_data    (port1_read_data),
        .store_read_request (store_read_request),
        .store_read_address (store_read_address),
        .store_read_ack     (store_read_ack)
    );

endmodule

module channel_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        analysis_active,
    input  logic        bin_valid,
    input  logic [15:0] bin_i,
    input  logic [15:0] bin_q,
    input  logic [5:0]  bin_index,
    input  logic [1:0]  bin_kind,
    input  logic        bin_pass,
    input  logic        record_valid,
    input  logic [7:0]  record_address,
    input  logic [31:0] record_data,
    input  logic        recip_request,
    input  logic        recip_write,
    input  logic [7:0]  recip_address,
    input  logic [31:0] recip_data,
    input  logic        equalizer_read_enable,
    input  logic [7:0]  equalizer_read_address,
    input  logic        store_read_request,
    input  logic [7:0]  store_read_address,
    output logic        stream_ok,
    output logic        same_words,
    output logic        mismatch
);

    logic        write_valid_a, write_valid_b;
    logic [7:0]  write_address_a, write_address_b;
    logic [31:0] write_data_a, write_data_b;
    logic        read_valid_a, read_valid_b;
    logic [7:0]  read_address_a, read_address_b;
    logic [31:0] read_data_a, read_data_b;
    logic        pilot_valid_a, pilot_valid_b;
    logic [15:0] pilot_i_a, pilot_i_b;
    logic [15:0] pilot_q_a, pilot_q_b;
    logic [1:0]  pilot_number_a, pilot_number_b;

    // ------------------------------------------------------------------------
    // Clean side
    // ------------------------------------------------------------------------
    estimator_channel u_clean (
        .clk (clk), .rst_n (rst_n),
        .bin_valid (bin_valid), .bin_i (bin_i), .bin_q (bin_q), .bin_index (bin_index),
        .bin_kind (bin_kind), .bin_pass (bin_pass),
        .write_valid (write_valid_a), .write_address (write_address_a), .write_data (write_data_a),
        .read_valid (read_valid_a), .read_address (read_address_a), .read_data (read_data_a),
        .pilot_valid (pilot_valid_a), .pilot_i (pilot_i_a), .pilot_q (pilot_q_a), .pilot_number (pilot_number_a)
    );

    channel_store_loop u_clean_store (
        .clk (clk), .rst_n (rst_n), .analysis_active (analysis_active),
        .channel_write_valid (write_valid_a), .channel_write_address (write_address_a),
        .channel_write_data (write_data_a),
        .channel_read_valid (read_valid_a), .channel_read_address (read_address_a),
        .record_valid (record_valid), .record_address (record_address), .record_data (record_data),
        .recip_request (recip_request), .recip_write (recip_write), .recip_address (recip_address),
        .recip_data (recip_data),
        .equalizer_read_enable (equalizer_read_enable), .equalizer_read_address (equalizer_read_address),
        .store_read_request (store_read_request), .store_read_address (store_read_address),
        .port1_read_data (read_data_a)
    );

    // ------------------------------------------------------------------------
    // Changed side
    // ------------------------------------------------------------------------
    estimator_channel_variant u_changed (
        .clk (clk), .rst_n (rst_n),
        .bin_valid (bin_valid), .bin_i (bin_i), .bin_q (bin_q), .bin_index (bin_index),
        .bin_kind (bin_kind), .bin_pass (bin_pass),
        .write_valid (write_valid_b), .write_address (write_address_b), .write_data (write_data_b),
        .read_valid (read_valid_b), .read_address (read_address_b), .read_data (read_data_b),
        .pilot_valid (pilot_valid_b), .pilot_i (pilot_i_b), .pilot_q (pilot_q_b), .pilot_number (pilot_number_b)
    );

    channel_store_loop u_changed_store (
        .clk (clk), .rst_n (rst_n), .analysis_active (analysis_active),
        .channel_write_valid (write_valid_b), .channel_write_address (write_address_b),
        .channel_write_data (write_data_b),
        .channel_read_valid (read_valid_b), .channel_read_address (read_address_b),
        .record_valid (record_valid), .record_address (record_address), .record_data (record_data),
        .recip_request (recip_request), .recip_write (recip_write), .recip_address (recip_address),
        .recip_data (recip_data),
        .equalizer_read_enable (equalizer_read_enable), .equalizer_read_address (equalizer_read_address),
        .store_read_request (store_read_request), .store_read_address (store_read_address),
        .port1_read_data (read_data_b)
    );

    // ------------------------------------------------------------------------
    // Compared outputs
    // ------------------------------------------------------------------------
    logic channel_differs;
    logic macro_differs;

    assign channel_differs = (write_valid_a != write_valid_b)
                          || (write_valid_a && ((write_address_a != write_address_b)
                                                || (write_data_a != write_data_b)))
                          || (pilot_valid_a != pilot_valid_b)
                          || (pilot_valid_a && ((pilot_number_a != pilot_number_b)
                                                || (pilot_i_a != pilot_i_b) || (pilot_q_a != pilot_q_b)));

    // write pins as the macros register them
    logic macro_write_a;
    logic macro_write_b;

    assign macro_write_a = !u_clean_store.u_store.u_store.u_macro.csb0_reg
                        && !u_clean_store.u_store.u_store.u_macro.web0_reg;
    assign macro_write_b = !u_changed_store.u_store.u_store.u_macro.csb0_reg
                        && !u_changed_store.u_store.u_store.u_macro.web0_reg;
    assign macro_differs = (macro_write_a != macro_write_b)
                        || (macro_write_a && ((u_clean_store.u_store.u_store.u_macro.addr0_reg
                                               != u_changed_store.u_store.u_store.u_macro.addr0_reg)
                                              || (u_clean_store.u_store.u_store.u_macro.wmask0_reg
                                                  != u_changed_store.u_store.u_store.u_macro.wmask0_reg)
                                              || (u_clean_store.u_store.u_store.u_macro.din0_reg
                                                  != u_changed_store.u_store.u_store.u_macro.din0_reg)));

    assign mismatch = channel_differs || macro_differs;

    // ------------------------------------------------------------------------
    // Store words
    // ------------------------------------------------------------------------
    // Both stores hold the same words, so two reads of one address in one
    // cycle return one word. The proof holds same_words at 1.
    assign same_words = ((u_clean_store.u_store.u_store.u_macro.addr0_reg != u_changed_store.u_store.u_store.u_macro.addr0_reg)
                         || (u_clean_store.u_store.u_store.u_macro.read_word0 == u_changed_store.u_store.u_store.u_macro.read_word0))
                     && ((u_clean_store.u_store.u_store.u_macro.addr1_reg != u_changed_store.u_store.u_store.u_macro.addr1_reg)
                         || (u_clean_store.u_store.u_store.u_macro.read_word1 == u_changed_store.u_store.u_store.u_macro.read_word1));

    // ------------------------------------------------------------------------
    // Input stream
    // ------------------------------------------------------------------------
    // The FFT delivers each body whole, bins 0 to 63 on consecutive edges
    // (Lanai-RXM Replay Units, section 4.2), so an LTF 2 bin j > 0 follows
    // LTF 2 bin j - 1 on the previous edge. LTF bins arrive only during
    // analysis, when the store takes the analysis edges (Lanai-RXM Analysis
    // Units, section 1). The proof holds stream_ok at 1.
    logic       last_ltf2;
    logic [5:0] last_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_ltf2  <= 1'b0;
            last_index <= '0;
        end else begin
            last_ltf2  <= u_clean.ltf2_bin;
            last_index <= bin_index;
        end
    end

    assign stream_ok = (!u_clean.ltf2_bin || (bin_index == 6'd0) || (last_ltf2 && (bin_index == last_index + 6'd1)))
                    && (!(u_clean.ltf1_bin || u_clean.ltf2_bin) || analysis_active);

endmodule
