// ----------------------------------------------------------------------------
// apb_regs_core.sv : core side of the register file crossings
// ----------------------------------------------------------------------------
module apb_regs_core (
    input  logic        clk_free,
    input  logic        rst_n,

    // from the pclk side
    input  logic        request,
    input  logic        request_store,
    input  logic [7:0]  held_store_address,
    input  logic [7:0]  held_threshold,
    input  logic [7:0]  held_hold,
    input  logic [19:0] held_power_min,
    input  logic [11:0] held_pretrigger,
    input  logic [5:0]  held_symbols,
    input  logic [1:0]  held_modulation,
    input  logic [15:0] held_ltf_min,
    input  logic        done_seen,
    input  logic        alive_seen,

    // to the pclk side
    output logic        answer,
    output logic        answer_refused,
    output logic        core_alive,
    output logic [2:0]  state_code,
    output logic        arm_waiting,
    output logic        done_level,

    // configuration
    output logic [7:0]  cfg_threshold,
    output logic [7:0]  cfg_hold,
    output logic [19:0] cfg_power_min,
    output logic [11:0] cfg_pretrigger,
    output logic [5:0]  cfg_symbols,
    output logic [1:0]  cfg_modulation,
    output logic [15:0] cfg_ltf_min,
    output logic [1:0]  arm_count,

    // core status
    input  logic [1:0]  writer_state,
    input  logic        capture_pending,
    input  logic        analysis_active,
    input  logic        sample_reset_active,
    output logic        sample_reset_flag,

    // store reads
    output logic        store_read_request,
    output logic [7:0]  store_read_address,
    input  logic        store_read_ack
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------
    // The core states form a Gray code over the transitions of the state
    // machine, so a synchronized sample always shows a state the core had.
    localparam logic [2:0] STATE_IDLE      = 3'b000;
    localparam logic [2:0] STATE_ARMED     = 3'b001;
    localparam logic [2:0] STATE_CAPTURING = 3'b011;
    localparam logic [2:0] STATE_ANALYZING = 3'b111;
    localparam logic [2:0] STATE_DONE      = 3'b101;

    localparam logic [1:0] WRITER_ARMED    = 2'd1;
    localparam logic [1:0] WRITER_STOPPED  = 2'd3;

    typedef enum logic [1:0] {
        CHANNEL_IDLE,
        CHANNEL_CHECK,
        CHANNEL_STORE,
        CHANNEL_RELEASE
    } channel_t;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    logic request_sync;
    logic done_seen_sync;
    logic alive_seen_sync;

    // request synchronizer resets to "request seen"
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk_free),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    sync_2ff u_done_seen_sync (
        .clk      (clk_free),
        .rst_n    (rst_n),
        .async_in (done_seen),
        .sync_out (done_seen_sync)
    );

    // pclk side's view of core_alive, reset to "seen alive"
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_alive_seen_sync (
        .clk      (clk_free),
        .rst_n    (rst_n),
        .async_in (alive_seen),
        .sync_out (alive_seen_sync)
    );

    // ------------------------------------------------------------------------
    // Request decisions
    // ------------------------------------------------------------------------
    channel_t    channel;
    logic        store_withdrawn;
    logic        check_pending;
    logic [11:0] saved_pretrigger;
    logic [5:0]  saved_symbols;
    logic [1:0]  saved_modulation;

    logic busy;
    logic take_arm;
    logic take_store;
    logic accept;
    logic collision;
    logic confirm;

    // A stopped capture counts from the edge after the stop, so an arm that
    // would be taken back never writes the configuration that the analysis
    // reads on its first edge.
    assign busy = (state_code == STATE_ANALYZING) || analysis_active || capture_pending;

    // An arm in done waits until the pclk side has taken the results.
    assign take_arm   = (channel == CHANNEL_IDLE) && request_sync && !request_store
                     && ((state_code != STATE_DONE) || done_seen_sync);
    assign take_store = (channel == CHANNEL_IDLE) && request_sync && request_store
                     && !store_read_ack;

    assign accept = take_arm && !busy;

    // The writer stopped on the edge that raised arm_count or on the edge
    // before, ahead of analysis_active, and would start the next capture
    // while this one is analyzed. The arm is taken back before the next
    // sample edge, at least four cycles after the stop.
    assign collision = (channel == CHANNEL_CHECK) && check_pending
                    && (writer_state == WRITER_STOPPED);

    // the state follows an accepted arm once it cannot be taken back
    assign confirm = (channel == CHANNEL_CHECK) && !answer_refused && !collision;

    // ------------------------------------------------------------------------
    // Request channel
    // ------------------------------------------------------------------------
    // The channel resets to its release state, so a request that is still
    // high when the core leaves reset is not taken as a new one. core_alive
    // rises only once the pclk side has seen it low, however short the
    // reset, and the channel leaves its release state after it.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            channel            <= CHANNEL_RELEASE;
            answer             <= 1'b0;
            core_alive         <= 1'b0;
            store_read_request <= 1'b0;
            store_read_address <= 8'd0;
            store_withdrawn    <= 1'b0;
        end else begin
            if (!request_sync && !alive_seen_sync) begin
                core_alive <= 1'b1;
            end

            case (channel)
                CHANNEL_IDLE: begin
                    store_withdrawn <= 1'b0;
                    if (take_arm) begin
                        channel <= CHANNEL_CHECK;
                    end else if (take_store && busy) begin
                        answer  <= 1'b1;
                        channel <= CHANNEL_RELEASE;
                    end else if (take_store) begin
                        store_read_request <= 1'b1;
                        store_read_address <= held_store_address;
                        channel            <= CHANNEL_STORE;
                    end
                end

                CHANNEL_CHECK: begin
                    answer  <= 1'b1;
                    channel <= CHANNEL_RELEASE;
                end

                // A read withdrawn by presetn keeps the store's request up
                // until the store answers, so the gated store branch never
                // stops with the read part way. It then ends without an
                // answer, or the answer would be taken for the next request.
                CHANNEL_STORE: begin
                    if (!request_sync) begin
                        store_withdrawn <= 1'b1;
                    end
                    if (store_read_ack || analysis_active) begin
                        store_read_request <= 1'b0;
                        if (store_withdrawn || !request_sync) begin
                            channel <= CHANNEL_IDLE;
                        end else begin
                            answer  <= 1'b1;
                            channel <= CHANNEL_RELEASE;
                        end
                    end
                end

                CHANNEL_RELEASE: begin
                    if (!request_sync && core_alive) begin
                        answer  <= 1'b0;
                        channel <= CHANNEL_IDLE;
                    end
                end

                default: channel <= CHANNEL_RELEASE;
            endcase
        end
    end

    // Held for the pclk side without reset, so a core reset while the answer
    // crosses cannot turn a refusal into OKAY.
    always_ff @(posedge clk_free) begin
        case (channel)
            CHANNEL_IDLE: begin
                if (take_arm || (take_store && busy)) begin
                    answer_refused <= busy;
                end
            end
            CHANNEL_CHECK: begin
                if (collision) begin
                    answer_refused <= 1'b1;
                end
            end
            CHANNEL_STORE: begin
                if (store_read_ack || analysis_active) begin
                    answer_refused <= !store_read_ack;
                end
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    // Only the fields that an analysis reads are saved for a collision.
    // Detection settings are unused until the next accepted arm.
    always_ff @(posedge clk_free) begin
        if (accept) begin
            saved_pretrigger <= cfg_pretrigger;
            saved_symbols    <= cfg_symbols;
            saved_modulation <= cfg_modulation;
        end
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            cfg_threshold  <= 8'h80;
            cfg_hold       <= 8'h10;
            cfg_power_min  <= 20'h00100;
            cfg_pretrigger <= 12'h100;
            cfg_symbols    <= 6'd48;
            cfg_modulation <= 2'd0;
            cfg_ltf_min    <= 16'h0100;
            arm_count      <= 2'd0;
        end else if (accept) begin
            cfg_threshold  <= held_threshold;
            cfg_hold       <= held_hold;
            cfg_power_min  <= held_power_min;
            cfg_pretrigger <= held_pretrigger;
            cfg_symbols    <= held_symbols;
            cfg_modulation <= held_modulation;
            cfg_ltf_min    <= held_ltf_min;
            arm_count      <= arm_count + 2'd1;
        end else if (collision) begin
            cfg_pretrigger <= saved_pretrigger;
            cfg_symbols    <= saved_symbols;
            cfg_modulation <= saved_modulation;
            arm_count      <= arm_count - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Core state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            state_code    <= STATE_IDLE;
            arm_waiting   <= 1'b0;
            check_pending <= 1'b0;
            done_level    <= 1'b0;
        end else begin
            check_pending <= 1'b0;

            if (accept) begin
                check_pending <= !arm_waiting && ((state_code == STATE_ARMED)
                                               || (state_code == STATE_CAPTURING));
            end

            if (confirm) begin
                state_code  <= STATE_ARMED;
                arm_waiting <= 1'b1;
                done_level  <= 1'b0;
            end else begin
                case (state_code)
                    STATE_ARMED: begin
                        if (writer_state == WRITER_ARMED) begin
                            arm_waiting <= 1'b0;
                        end
                        if ((!arm_waiting && writer_state[1]) || analysis_active) begin
                            state_code  <= STATE_CAPTURING;
                            arm_waiting <= 1'b0;
                        end
                    end

                    STATE_CAPTURING: begin
                        if (analysis_active) begin
                            state_code <= STATE_ANALYZING;
                        end
                    end

                    STATE_ANALYZING: begin
                        if (!analysis_active) begin
                            state_code <= STATE_DONE;
                            done_level <= 1'b1;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample reset flag
    // ------------------------------------------------------------------------
    // A register of its own, so the pclk synchronizer sees one core signal.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            sample_reset_flag <= 1'b0;
        end else begin
            sample_reset_flag <= sample_reset_active;
        end
    end

endmodule
