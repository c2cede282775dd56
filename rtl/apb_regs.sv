// ----------------------------------------------------------------------------
// apb_regs.sv : APB3 register file and its crossings to the core
// ----------------------------------------------------------------------------
module apb_regs (
    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        scan_mode,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // core, free branch
    input  logic        clk_free,
    input  logic        rst_n,
    output logic [7:0]  cfg_threshold,
    output logic [7:0]  cfg_hold,
    output logic [19:0] cfg_power_min,
    output logic [11:0] cfg_pretrigger,
    output logic [5:0]  cfg_symbols,
    output logic [1:0]  cfg_modulation,
    output logic [15:0] cfg_ltf_min,
    output logic [1:0]  arm_count,
    input  logic [1:0]  writer_state,
    input  logic        capture_pending,
    input  logic        analysis_active,
    input  logic        sample_reset_active,

    // results, held by the units
    input  logic [3:0]  end_code,
    input  logic [5:0]  data_symbols,
    input  logic [11:0] trigger_address,
    // capture index 0 has no register in the map
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] capture_start,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0] ltf_start,
    input  logic [19:0] cfo_coarse,
    input  logic [19:0] cfo_residual,
    input  logic [19:0] phase_common,
    input  logic [19:0] timing_slope,
    input  logic [31:0] sfo_slope,
    input  logic [31:0] evm_sum,
    input  logic [15:0] evm_count,
    input  logic [4:0]  recip_exp,

    // store reads
    output logic        store_read_request,
    output logic [7:0]  store_read_address,
    input  logic [31:0] store_read_data,
    input  logic        store_read_ack
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [9:0]  WORD_ID           = 10'h000;
    localparam logic [9:0]  WORD_CONTROL      = 10'h001;
    localparam logic [9:0]  WORD_STATUS       = 10'h002;
    localparam logic [9:0]  WORD_IRQ_STATUS   = 10'h003;
    localparam logic [9:0]  WORD_IRQ_ENABLE   = 10'h004;
    localparam logic [9:0]  WORD_DETECT       = 10'h005;
    localparam logic [9:0]  WORD_POWER_MIN    = 10'h006;
    localparam logic [9:0]  WORD_PRETRIGGER   = 10'h007;
    localparam logic [9:0]  WORD_SYMBOLS      = 10'h008;
    localparam logic [9:0]  WORD_MODULATION   = 10'h009;
    localparam logic [9:0]  WORD_LTF_MIN      = 10'h00A;
    localparam logic [9:0]  WORD_RESULT       = 10'h010;
    localparam logic [9:0]  WORD_POSITION     = 10'h011;
    localparam logic [9:0]  WORD_CFO_COARSE   = 10'h012;
    localparam logic [9:0]  WORD_CFO_RESIDUAL = 10'h013;
    localparam logic [9:0]  WORD_PHASE_COMMON = 10'h014;
    localparam logic [9:0]  WORD_TIMING_SLOPE = 10'h015;
    localparam logic [9:0]  WORD_SFO_SLOPE    = 10'h016;
    localparam logic [9:0]  WORD_EVM_SUM      = 10'h017;
    localparam logic [9:0]  WORD_EVM_COUNT    = 10'h018;
    localparam logic [9:0]  WORD_RECIP_EXP    = 10'h019;

    localparam logic [31:0] BLOCK_ID          = 32'h52584D01;
    localparam logic [11:0] PRETRIGGER_MAX    = 12'd3615;
    localparam logic [5:0]  SYMBOLS_MAX       = 6'd48;
    localparam logic [3:0]  END_CODE_ABORTED  = 4'd3;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_CHANNEL,
        ACCESS_CORE
    } access_t;

    // ------------------------------------------------------------------------
    // Reset and synchronizers
    // ------------------------------------------------------------------------
    logic       apb_rst_n;
    logic       answer;
    logic       answer_refused;
    logic       core_alive;
    logic [2:0] state_code;
    logic       arm_waiting;
    logic       done_level;

    logic       answer_sync;
    logic       core_alive_sync;
    logic [2:0] state_sync;
    logic       arm_waiting_sync;
    logic       done_sync;
    logic       sample_reset_sync;
    logic       sample_reset_flag;

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_n)
    );

    // answer resets to busy, so no request starts before it is seen low
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_answer_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .async_in (answer),
        .sync_out (answer_sync)
    );

    sync_2ff u_core_alive_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .async_in (core_alive),
        .sync_out (core_alive_sync)
    );

    // Returned to the core one edge after core_lost can act on it, so the
    // core sees it low only after a request started on a stale sample is
    // dropped.
    logic alive_seen;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            alive_seen <= 1'b0;
        end else begin
            alive_seen <= core_alive_sync;
        end
    end

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_state_sync
        sync_2ff u_sync (
            .clk      (pclk),
            .rst_n    (apb_rst_n),
            .async_in (state_code[bit_index]),
            .sync_out (state_sync[bit_index])
        );
    end

    sync_2ff u_arm_waiting_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .async_in (arm_waiting),
        .sync_out (arm_waiting_sync)
    );

    // done resets to seen, so a done still high after presetn is not new
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_done_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .async_in (done_level),
        .sync_out (done_sync)
    );

    sync_2ff u_sample_reset_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .async_in (sample_reset_flag),
        .sync_out (sample_reset_sync)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    logic [1:0]  irq_status;
    logic [1:0]  irq_enable;
    logic [7:0]  detect_threshold;
    logic [7:0]  detect_hold;
    logic [19:0] power_min;
    logic [11:0] pretrigger;
    logic [5:0]  symbols;
    logic [1:0]  modulation;
    logic [15:0] ltf_min;
    logic        result_valid;

    logic [3:0]  result_end_code;
    logic [5:0]  result_symbols;
    logic [11:0] result_trigger;
    logic [11:0] result_ltf_start;
    logic [19:0] result_cfo_coarse;
    logic [19:0] result_cfo_residual;
    logic [19:0] result_phase_common;
    logic [19:0] result_timing_slope;
    logic [31:0] result_sfo_slope;
    logic [31:0] result_evm_sum;
    logic [15:0] result_evm_count;
    logic [4:0]  result_recip_exp;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    logic [9:0] word;
    logic       start;
    logic       complete;
    logic       write;
    logic       arm_write;
    logic       store_read;

    assign word       = apb_paddr[11:2];
    assign start      = apb_psel && !apb_pready;
    assign complete   = apb_psel && apb_penable && apb_pready;
    assign write      = complete && apb_pwrite;
    assign arm_write  = apb_pwrite && (word == WORD_CONTROL) && apb_pwdata[0];
    assign store_read = !apb_pwrite && (word[9:8] == 2'b01);

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [2:0]  state_value;
    logic [31:0] status;
    logic [31:0] read_data;

    always_comb begin
        case (state_sync)
            3'b001:  state_value = 3'd1;
            3'b011:  state_value = 3'd2;
            3'b111:  state_value = 3'd3;
            3'b101:  state_value = 3'd4;
            default: state_value = 3'd0;
        endcase
    end

    assign status = {24'd0, sample_reset_sync, arm_waiting_sync, !core_alive_sync,
                     result_valid, 1'b0, state_value};

    always_comb begin
        case (word)
            WORD_ID:           read_data = BLOCK_ID;
            WORD_STATUS:       read_data = status;
            WORD_IRQ_STATUS:   read_data = {30'd0, irq_status};
            WORD_IRQ_ENABLE:   read_data = {30'd0, irq_enable};
            WORD_DETECT:       read_data = {16'd0, detect_hold, detect_threshold};
            WORD_POWER_MIN:    read_data = {12'd0, power_min};
            WORD_PRETRIGGER:   read_data = {20'd0, pretrigger};
            WORD_SYMBOLS:      read_data = {26'd0, symbols};
            WORD_MODULATION:   read_data = {30'd0, modulation};
            WORD_LTF_MIN:      read_data = {16'd0, ltf_min};
            WORD_RESULT:       read_data = {18'd0, result_symbols, 4'd0, result_end_code};
            WORD_POSITION:     read_data = {4'd0, result_ltf_start, 4'd0, result_trigger};
            WORD_CFO_COARSE:   read_data = {12'd0, result_cfo_coarse};
            WORD_CFO_RESIDUAL: read_data = {12'd0, result_cfo_residual};
            WORD_PHASE_COMMON: read_data = {12'd0, result_phase_common};
            WORD_TIMING_SLOPE: read_data = {12'd0, result_timing_slope};
            WORD_SFO_SLOPE:    read_data = result_sfo_slope;
            WORD_EVM_SUM:      read_data = result_evm_sum;
            WORD_EVM_COUNT:    read_data = {16'd0, result_evm_count};
            WORD_RECIP_EXP:    read_data = {27'd0, result_recip_exp};
            default:           read_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access sequencing
    // ------------------------------------------------------------------------
    access_t     access;
    logic        access_store;
    logic        request;
    logic        request_store;
    logic [7:0]  held_store_address;
    logic [7:0]  held_threshold;
    logic [7:0]  held_hold;
    logic [19:0] held_power_min;
    logic [11:0] held_pretrigger;
    logic [5:0]  held_symbols;
    logic [1:0]  held_modulation;
    logic [15:0] held_ltf_min;
    logic        done_seen;

    logic start_request;
    logic core_lost;
    logic finish;
    logic finish_refused;
    logic arm_accepted;
    logic arm_aborted;
    logic done_event;

    // A core reset that is seen before the answer ends the access.
    assign start_request  = (access == ACCESS_CHANNEL) && !answer_sync && core_alive_sync;
    assign core_lost      = (access != ACCESS_IDLE) && !core_alive_sync
                         && ((access == ACCESS_CORE) || !answer_sync);
    assign finish         = core_lost || ((access == ACCESS_CORE) && answer_sync);
    assign finish_refused = core_lost || answer_refused;
    assign arm_accepted   = finish && !access_store && !finish_refused;
    assign arm_aborted    = core_lost && !access_store;
    assign done_event     = done_sync && !done_seen;

    // held words, stable while the request is up
    always_ff @(posedge pclk) begin
        if (start_request) begin
            request_store      <= access_store;
            held_store_address <= word[7:0];
            held_threshold     <= detect_threshold;
            held_hold          <= (detect_hold == 8'd0) ? 8'd1 : detect_hold;
            held_power_min     <= power_min;
            held_pretrigger    <= (pretrigger > PRETRIGGER_MAX) ? PRETRIGGER_MAX : pretrigger;
            held_symbols       <= (symbols > SYMBOLS_MAX) ? SYMBOLS_MAX : symbols;
            held_modulation    <= modulation;
            held_ltf_min       <= ltf_min;
        end
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            access       <= ACCESS_IDLE;
            access_store <= 1'b0;
            request      <= 1'b0;
            apb_pready   <= 1'b0;
            apb_pslverr  <= 1'b0;
            apb_prdata   <= 32'd0;
        end else begin
            case (access)
                // An access is started in its setup phase, or in its access
                // phase when presetn was released too late for the setup.
                ACCESS_IDLE: begin
                    if (complete) begin
                        apb_pready  <= 1'b0;
                        apb_pslverr <= 1'b0;
                    end else if (start) begin
                        apb_prdata   <= read_data;
                        apb_pready   <= !(arm_write || store_read);
                        access_store <= store_read;
                        if (arm_write || store_read) begin
                            access <= ACCESS_CHANNEL;
                        end
                    end
                end

                ACCESS_CHANNEL: begin
                    if (start_request) begin
                        request <= 1'b1;
                        access  <= ACCESS_CORE;
                    end
                end

                default: ;
            endcase

            if (finish) begin
                request     <= 1'b0;
                access      <= ACCESS_IDLE;
                apb_pready  <= 1'b1;
                apb_pslverr <= finish_refused;
                apb_prdata  <= (access_store && !finish_refused) ? store_read_data : 32'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration and interrupts
    // ------------------------------------------------------------------------
    logic [1:0] irq_status_next;
    logic [1:0] irq_enable_next;
    logic [1:0] irq_set;
    logic [1:0] irq_clear;

    assign irq_set[0] = done_event;
    assign irq_set[1] = (done_event && (end_code == END_CODE_ABORTED)) || arm_aborted;

    assign irq_clear = (write && (word == WORD_IRQ_STATUS)) ? apb_pwdata[1:0] : 2'b00;

    // a done in the same cycle as its clear leaves the bit set
    assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
    assign irq_enable_next = (write && (word == WORD_IRQ_ENABLE)) ? apb_pwdata[1:0] : irq_enable;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            irq_status       <= 2'b00;
            irq_enable       <= 2'b00;
            apb_irq          <= 1'b0;
            detect_threshold <= 8'h80;
            detect_hold      <= 8'h20;
            power_min        <= 20'h00100;
            pretrigger       <= 12'h100;
            symbols          <= 6'h30;
            modulation       <= 2'd0;
            ltf_min          <= 16'h0800;
        end else begin
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            apb_irq    <= |(irq_status_next & irq_enable_next);

            if (write) begin
                case (word)
                    WORD_DETECT: begin
                        detect_threshold <= apb_pwdata[7:0];
                        detect_hold      <= apb_pwdata[15:8];
                    end
                    WORD_POWER_MIN:  power_min  <= apb_pwdata[19:0];
                    WORD_PRETRIGGER: pretrigger <= apb_pwdata[11:0];
                    WORD_SYMBOLS:    symbols    <= apb_pwdata[5:0];
                    WORD_MODULATION: modulation <= apb_pwdata[1:0];
                    WORD_LTF_MIN:    ltf_min    <= apb_pwdata[15:0];
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    // The units hold their results from done until the next accepted arm,
    // and an arm in done waits for done_seen, so the copy is stable.
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            done_seen           <= 1'b1;
            result_valid        <= 1'b0;
            result_end_code     <= 4'd0;
            result_symbols      <= 6'd0;
            result_trigger      <= 12'd0;
            result_ltf_start    <= 12'd0;
            result_cfo_coarse   <= 20'd0;
            result_cfo_residual <= 20'd0;
            result_phase_common <= 20'd0;
            result_timing_slope <= 20'd0;
            result_sfo_slope    <= 32'd0;
            result_evm_sum      <= 32'd0;
            result_evm_count    <= 16'd0;
            result_recip_exp    <= 5'd0;
        end else begin
            done_seen <= done_sync;

            if (arm_accepted) begin
                result_valid <= 1'b0;
            end else if (done_event) begin
                result_valid <= 1'b1;
            end

            if (done_event) begin
                result_end_code     <= end_code;
                result_symbols      <= data_symbols;
                result_trigger      <= trigger_address;
                result_ltf_start    <= ltf_start;
                result_cfo_coarse   <= cfo_coarse;
                result_cfo_residual <= cfo_residual;
                result_phase_common <= phase_common;
                result_timing_slope <= timing_slope;
                result_sfo_slope    <= sfo_slope;
                result_evm_sum      <= evm_sum;
                result_evm_count    <= evm_count;
                result_recip_exp    <= recip_exp;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    apb_regs_core u_core (
        .clk_free           (clk_free),
        .rst_n              (rst_n),
        .request            (request),
        .request_store      (request_store),
        .held_store_address (held_store_address),
        .held_threshold     (held_threshold),
        .held_hold          (held_hold),
        .held_power_min     (held_power_min),
        .held_pretrigger    (held_pretrigger),
        .held_symbols       (held_symbols),
        .held_modulation    (held_modulation),
        .held_ltf_min       (held_ltf_min),
        .done_seen          (done_seen),
        .alive_seen         (alive_seen),
        .answer             (answer),
        .answer_refused     (answer_refused),
        .core_alive         (core_alive),
        .state_code         (state_code),
        .arm_waiting        (arm_waiting),
        .done_level         (done_level),
        .cfg_threshold      (cfg_threshold),
        .cfg_hold           (cfg_hold),
        .cfg_power_min      (cfg_power_min),
        .cfg_pretrigger     (cfg_pretrigger),
        .cfg_symbols        (cfg_symbols),
        .cfg_modulation     (cfg_modulation),
        .cfg_ltf_min        (cfg_ltf_min),
        .arm_count          (arm_count),
        .writer_state       (writer_state),
        .capture_pending    (capture_pending),
        .analysis_active    (analysis_active),
        .sample_reset_active (sample_reset_active),
        .sample_reset_flag  (sample_reset_flag),
        .store_read_request (store_read_request),
        .store_read_address (store_read_address),
        .store_read_ack     (store_read_ack)
    );

endmodule
