// ----------------------------------------------------------------------------
// stream_out.sv : output point FIFO, stall register and stream port
// ----------------------------------------------------------------------------
module stream_out (
    input  logic        clk_free,
    input  logic        clk_analysis,
    input  logic        rst_n,
    input  logic        analysis_active,
    input  logic        analysis_enable,
    input  logic        replay_pass,
    input  logic        point_valid,
    input  logic [31:0] point_data,
    input  logic        point_last,
    output logic        stall,
    output logic [31:0] rx_tdata,
    output logic        rx_tvalid,
    output logic        rx_tlast,
    input  logic        rx_tready
);

    // One point can still arrive once the stall is set, on the edge after
    // it, which the analysis gate passes before its enable register sees
    // the stall. Four free entries leave three in reserve.
    localparam int         DEPTH      = 16;
    localparam int         STALL_FREE = 4;
    localparam logic [4:0] STALL_USED = 5'(DEPTH - STALL_FREE);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    logic [32:0] entry [DEPTH];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [4:0]  used;
    logic [32:0] head;
    logic        push;
    logic        load;

    assign used = write_pointer - read_pointer;
    assign head = entry[read_pointer[3:0]];

    // the analysis branch takes this edge only when analysis_enable is high
    assign push = point_valid && analysis_enable;

    // rx_tready reaches only this term and the output registers
    assign load = (used != 5'd0) && (!rx_tvalid || rx_tready);

    // Every push falls on an edge that the analysis gate passes, so the
    // entries are written on that branch and stand still in armed idle.
    always_ff @(posedge clk_analysis) begin
        if (push) begin
            entry[write_pointer[3:0]] <= {point_last, point_data};
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and stall
    // ------------------------------------------------------------------------
    // The stall counts this edge's push but not its pop, which keeps
    // rx_tready out of it and sets it at most one cycle early.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            stall         <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (load) begin
                read_pointer <= read_pointer + 5'd1;
            end
            stall <= analysis_active && replay_pass && ((used + 5'(push)) >= STALL_USED);
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            rx_tvalid <= 1'b0;
            rx_tlast  <= 1'b0;
        end else begin
            if (load) begin
                rx_tvalid <= 1'b1;
                rx_tlast  <= head[32];
            end else if (rx_tready) begin
                rx_tvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_free) begin
        if (load) begin
            rx_tdata <= head[31:0];
        end
    end

endmodule
