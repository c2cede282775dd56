// ----------------------------------------------------------------------------
// replay_sequencer.sv : analysis pass control and capture replay
// ----------------------------------------------------------------------------
module replay_sequencer #(
    parameter int EQUALIZER_LATENCY = 8
) (
    input  logic               clk_analysis,
    input  logic               rst_n,
    input  logic [1:0]         capture_count,
    input  logic               capture_aborted,
    input  logic [11:0]        capture_start,
    input  logic [11:0]        cfg_pretrigger,
    input  logic [5:0]         cfg_symbols,
    input  logic               ltf_valid,
    input  logic [8:0]         ltf_peak_offset,
    input  logic               solve_done,
    output logic [1:0]         analysis_count,
    output logic               read_enable,
    output logic [11:0]        read_address,
    input  logic [23:0]        bank_read_data [8],
    output logic [5:0]         data_symbols,
    output logic [11:0]        ltf_start,
    output logic               solve_request,
    output logic [3:0]         end_code,
    output logic               replay_valid,
    output logic [11:0]        replay_i,
    output logic [11:0]        replay_q,
    output logic [11:0]        replay_position,
    output logic [5:0]         replay_index,
    output logic [1:0]         replay_kind,
    output logic [5:0]         replay_symbol,
    output logic               replay_pass
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    // The drain wait covers the read pipeline (4), the derotator (18), the
    // FFT (74) and the equalizer, with a margin of 8 edges.
    localparam int DRAIN_CYCLES = 4 + 18 + 74 + EQUALIZER_LATENCY + 8;
    localparam int DRAIN_BITS   = $clog2(DRAIN_CYCLES + 1);

    localparam logic [1:0] KIND_LTF1 = 2'd0;
    localparam logic [1:0] KIND_LTF2 = 2'd1;
    localparam logic [1:0] KIND_DATA = 2'd2;

    localparam logic [3:0] END_COMPLETE = 4'd0;
    localparam logic [3:0] END_NO_LTF   = 4'd1;
    localparam logic [3:0] END_SHORT    = 4'd2;
    localparam logic [3:0] END_ABORTED  = 4'd3;

    // first LTF read at ltf_start - 4 must not lie before capture index 0
    localparam logic [12:0] OFFSET_MIN   = 13'd131;
    // last data body s held when ltf_start + 203 + 80 s <= 4095
    localparam logic [12:0] ROOM_BASE    = 13'd4019;

    function automatic logic [5:0] bit_reverse(input logic [5:0] value);
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            bit_reverse[bit_index] = value[5 - bit_index];
        end
    endfunction

    typedef enum logic [2:0] {
        IDLE,
        CHECK,
        COUNT,
        LIMIT,
        REPLAY,
        SOLVE,
        DRAIN
    } state_t;

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------
    state_t                 state;
    logic [12:0]            offset_sum;
    logic signed [8:0]      room;
    logic [5:0]             held;
    logic [5:0]             symbols;
    logic [5:0]             quotient;
    logic [5:0]             read_step;
    logic [11:0]            body_first;
    logic [1:0]             body_kind;
    logic [5:0]             body_symbol;
    logic                   body_pass;
    logic                   body_last;
    logic [DRAIN_BITS-1:0]  drain_count;

    assign quotient         = 6'((room[7:0] * 16'd205) >> 10);
    assign symbols          = (cfg_symbols < held) ? cfg_symbols : held;
    assign body_last        = (read_step == 6'd63);

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            analysis_count <= '0;
            solve_request  <= 1'b0;
            offset_sum     <= '0;
            room           <= '0;
            held           <= '0;
            read_step      <= '0;
            body_first     <= '0;
            body_kind      <= KIND_LTF1;
            body_symbol    <= '0;
            body_pass      <= 1'b0;
            drain_count    <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (capture_count != analysis_count) begin
                        solve_request <= 1'b0;
                        offset_sum    <= 13'(cfg_pretrigger) + 13'(ltf_peak_offset);
                        state         <= CHECK;
                    end
                end

                CHECK: begin
                    room <= 9'(($signed({1'b0, ROOM_BASE}) - $signed({1'b0, offset_sum})) >>> 4);
                    if (capture_aborted || !ltf_valid || offset_sum < OFFSET_MIN) begin
                        analysis_count <= capture_count;
                        state          <= IDLE;
                    end else begin
                        state <= COUNT;
                    end
                end

                // held = floor(room / 80) + 1, with room kept in units of 16
                // and a division by 5 as a product with 205 / 1024
                COUNT: begin
                    held  <= room[8] ? 6'd0 : quotient + 6'd1;
                    state <= LIMIT;
                end

                LIMIT: begin
                    if (symbols < 6'd2) begin
                        analysis_count <= capture_count;
                        state          <= IDLE;
                    end else begin
                        read_step   <= '0;
                        body_first  <= ltf_start - 12'd4;
                        body_kind   <= KIND_LTF1;
                        body_symbol <= '0;
                        body_pass   <= 1'b0;
                        state       <= REPLAY;
                    end
                end

                REPLAY: begin
                    read_step <= read_step + 1'b1;
                    if (body_last) begin
                        case (body_kind)
                            KIND_LTF1: begin
                                body_kind  <= KIND_LTF2;
                                body_first <= body_first + 12'd64;
                            end
                            KIND_LTF2: begin
                                body_kind  <= KIND_DATA;
                                body_first <= body_first + 12'd80;
                            end
                            default: begin
                                body_symbol <= body_symbol + 1'b1;
                                body_first  <= body_first + 12'd80;
                                if (body_symbol == data_symbols - 1'b1) begin
                                    if (body_pass) begin
                                        drain_count <= DRAIN_BITS'(DRAIN_CYCLES - 1);
                                        state       <= DRAIN;
                                    end else begin
                                        solve_request <= 1'b1;
                                        state         <= SOLVE;
                                    end
                                end
                            end
                        endcase
                    end
                end

                SOLVE: begin
                    if (solve_done) begin
                        read_step   <= '0;
                        body_first  <= ltf_start + 12'd140;
                        body_kind   <= KIND_DATA;
                        body_symbol <= '0;
                        body_pass   <= 1'b1;
                        state       <= REPLAY;
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count - 1'b1;
                    if (drain_count == '0) begin
                        analysis_count <= capture_count;
                        state          <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_analysis) begin
        case (state)
            CHECK: begin
                ltf_start    <= 12'(offset_sum - 13'd127);
                data_symbols <= '0;
                if (capture_aborted) begin
                    end_code  <= END_ABORTED;
                    ltf_start <= '0;
                end else if (!ltf_valid || offset_sum < OFFSET_MIN) begin
                    end_code  <= END_NO_LTF;
                    ltf_start <= '0;
                end
            end

            LIMIT: begin
                if (symbols < 6'd2) begin
                    end_code <= END_SHORT;
                end else begin
                    data_symbols <= symbols;
                end
            end

            DRAIN: begin
                if (drain_count == '0) begin
                    end_code <= END_COMPLETE;
                end
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Read issue, edge t
    // ------------------------------------------------------------------------
    logic [5:0]  read_index;
    logic [11:0] read_position;
    logic [5:0]  issued_step;

    assign read_index    = bit_reverse(read_step);
    assign read_position = body_first + 12'(read_index);

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= (state == REPLAY);
        end
    end

    always_ff @(posedge clk_analysis) begin
        read_address <= capture_start + read_position;
        issued_step  <= read_step;
    end

    // ------------------------------------------------------------------------
    // Read pipeline, edges t + 1 to t + 3
    // ------------------------------------------------------------------------
    // Only the step and valid travel with a read. Body tags are taken from
    // the body registers at step 0 of each body, which then still hold that
    // body because a body is 64 reads long.
    logic [3:1] valid_line;
    logic [5:0] step_line [1:3];
    logic [2:0] bank_line [1:2];
    logic [7:0] bank_select;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= '0;
        end else begin
            valid_line <= {valid_line[2:1], read_enable};
        end
    end

    always_ff @(posedge clk_analysis) begin
        step_line[1] <= issued_step;
        step_line[2] <= step_line[1];
        step_line[3] <= step_line[2];
        bank_line[1] <= read_address[11:9];
        bank_line[2] <= bank_line[1];
        bank_select  <= 8'd1 << bank_line[2];
    end

    // ------------------------------------------------------------------------
    // Bank merge and replay output, edge t + 4
    // ------------------------------------------------------------------------
    logic [23:0] merged_word;
    logic        body_start;
    logic [5:0]  output_index;

    always_comb begin
        merged_word = '0;
        for (int bank = 0; bank < 8; bank++) begin
            merged_word = merged_word | (bank_read_data[bank] & {24{bank_select[bank]}});
        end
    end

    assign body_start   = valid_line[3] && step_line[3] == 6'd0;
    assign output_index = bit_reverse(step_line[3]);

    always_ff @(posedge clk_analysis) begin
        replay_i <= merged_word[23:12];
        replay_q <= merged_word[11:0];
    end

    logic [11:0] output_first;

    always_ff @(posedge clk_analysis or negedge rst_n) begin
        if (!rst_n) begin
            replay_valid    <= 1'b0;
            replay_position <= '0;
            replay_index    <= '0;
            replay_kind     <= KIND_LTF1;
            replay_symbol   <= '0;
            replay_pass     <= 1'b0;
            output_first    <= '0;
        end else begin
            replay_valid <= valid_line[3];
            replay_index <= output_index;
            if (state == IDLE && capture_count != analysis_count) begin
                replay_pass <= 1'b0;
            end
            if (body_start) begin
                output_first    <= body_first;
                replay_position <= body_first;
                replay_kind     <= body_kind;
                replay_symbol   <= body_symbol;
                replay_pass     <= body_pass;
            end else begin
                replay_position <= output_first + 12'(output_index);
            end
        end
    end

endmodule
