// ----------------------------------------------------------------------------
// capture_writer.sv : ring writes with pre-trigger, trigger address
// ----------------------------------------------------------------------------
module capture_writer (
    input  logic        clk_sample,
    input  logic        rst_n,
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,
    input  logic [1:0]  arm_count,
    input  logic [11:0] cfg_pretrigger,
    input  logic [1:0]  detect_count,
    input  logic        sample_reset_active,
    output logic        detect_enable,
    output logic [1:0]  writer_state,
    output logic        write_active,
    output logic [2:0]  write_bank,
    output logic [8:0]  write_addr,
    output logic [23:0] write_data,
    output logic [1:0]  capture_count,
    output logic        capture_aborted,
    output logic [11:0] trigger_address,
    output logic [11:0] capture_start
);

    localparam logic [1:0] IDLE      = 2'd0;
    localparam logic [1:0] ARMED     = 2'd1;
    localparam logic [1:0] CAPTURING = 2'd2;
    localparam logic [1:0] STOPPED   = 2'd3;

    // The detector decides on sample n before the next sample edge, which
    // writes sample n+1 and sees the detect.
    localparam logic [11:0] DETECT_DEPTH = 12'd1;

    // ------------------------------------------------------------------------
    // Sample edge events
    // ------------------------------------------------------------------------
    // write_data is the FIFO's output register itself, which holds the sample
    // of this edge until the next one.
    logic [1:0]  arm_seen;
    logic [1:0]  detect_seen;
    logic [11:0] ring_address;
    logic [11:0] written;
    logic [11:0] remaining;
    logic        arm_event;
    logic        detect_event;
    logic        capture_open;
    logic [11:0] written_next;
    logic [11:0] trigger_next;

    assign write_data   = {sample_i, sample_q};
    assign write_bank   = ring_address[11:9];
    assign write_addr   = ring_address[8:0];
    assign arm_event    = arm_count != arm_seen;
    assign detect_event = detect_count != detect_seen;
    assign capture_open = (writer_state == ARMED) || (writer_state == CAPTURING);
    assign written_next = (written == 12'hFFF) ? written : written + 12'd1;
    assign trigger_next = ring_address + 12'd1 - DETECT_DEPTH;

    // ------------------------------------------------------------------------
    // Capture control
    // ------------------------------------------------------------------------
    // Detection is allowed from the edge that writes sample D, so that the
    // trigger sample has D written samples before it. The arm edge writes
    // sample 0, and written still holds the previous capture's count there,
    // so that edge compares D alone.
    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            arm_seen      <= '0;
            detect_seen   <= '0;
            writer_state  <= IDLE;
            write_active  <= 1'b0;
            ring_address  <= '0;
            written       <= '0;
            remaining     <= '0;
            detect_enable <= 1'b0;
            capture_count <= '0;
        end else begin
            arm_seen    <= arm_count;
            detect_seen <= detect_count;

            if (sample_reset_active) begin
                write_active  <= 1'b0;
                detect_enable <= 1'b0;
                if (capture_open || arm_event) begin
                    writer_state  <= STOPPED;
                    capture_count <= capture_count + 2'd1;
                end
            end else if (arm_event) begin
                writer_state  <= ARMED;
                write_active  <= 1'b1;
                ring_address  <= '0;
                written       <= 12'd1;
                detect_enable <= cfg_pretrigger == 12'd0;
            end else begin
                case (writer_state)
                    ARMED: begin
                        ring_address <= ring_address + 12'd1;
                        written      <= written_next;
                        if (detect_event) begin
                            writer_state  <= CAPTURING;
                            detect_enable <= 1'b0;
                            remaining     <= 12'd4095 - cfg_pretrigger - DETECT_DEPTH;
                        end else begin
                            detect_enable <= 13'(written_next) >= 13'(cfg_pretrigger) + 13'(DETECT_DEPTH);
                        end
                    end
                    CAPTURING: begin
                        ring_address <= ring_address + 12'd1;
                        remaining    <= remaining - 12'd1;
                        if (remaining == 12'd1) begin
                            writer_state  <= STOPPED;
                            capture_count <= capture_count + 2'd1;
                        end
                    end
                    default: begin
                        write_active <= 1'b0;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results, no reset
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_sample) begin
        if (sample_reset_active && (capture_open || arm_event)) begin
            capture_aborted <= 1'b1;
        end else if (arm_event) begin
            capture_aborted <= 1'b0;
        end

        if (!sample_reset_active && !arm_event && writer_state == ARMED && detect_event) begin
            trigger_address <= trigger_next;
            capture_start   <= trigger_next - cfg_pretrigger;
        end
    end

endmodule
