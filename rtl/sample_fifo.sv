// ----------------------------------------------------------------------------
// sample_fifo.sv : 8-entry asynchronous sample FIFO, Gray pointers
// ----------------------------------------------------------------------------
module sample_fifo (
    // write side, clk_smp
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        smp_valid,

    // read side, clk_free and clk_sample
    input  logic        clk_free,
    input  logic        clk_sample,
    input  logic        rst_core_n,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        sample_enable,
    output logic        sample_request,
    output logic [11:0] sample_i,
    output logic [11:0] sample_q,
    output logic        sample_parity,
    output logic        sample_reset_active
);

    logic [23:0] memory [8];
    logic [3:0]  read_gray;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // Either port reset clears the write pointer and stops writes. Its release
    // is synchronized to clk_smp, so the first two clk_smp edges after the
    // release drop their samples too.
    logic       write_reset_n;
    logic [3:0] write_pointer;
    logic [3:0] write_pointer_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_synced;
    logic       full;
    logic       write_now;

    reset_sync u_write_reset (
        .clk       (clk_smp),
        .rst_in_n  (rst_smp_n & rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (write_reset_n)
    );

    sync_2ff #(
        .WIDTH (4)
    ) u_read_gray_sync (
        .clk      (clk_smp),
        .rst_n    (write_reset_n),
        .async_in (read_gray),
        .sync_out (read_gray_synced)
    );

    assign full               = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
    assign write_now          = smp_valid & ~full & write_reset_n;
    assign write_pointer_next = write_pointer + 4'd1;

    always_ff @(posedge clk_smp or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_now) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always_ff @(posedge clk_smp) begin
        if (write_now) begin
            memory[write_pointer[2:0]] <= {smp_i, smp_q};
        end
    end

    // ------------------------------------------------------------------------
    // Sample domain reset seen from the core
    // ------------------------------------------------------------------------
    // The write side's reset register is synchronized rather than the port, so
    // the crossing starts at a clk_smp register and its bound is timed.
    // The synchronized flag stops requests at once. The read side then asks
    // for one sample edge, which clears the read pointer instead of popping,
    // so that the sample branch sees sample_reset_active and the capture
    // writer can abort. An edge that was already enabled serves as well.
    logic sample_domain_running;
    logic sample_reset_seen;
    logic sample_reset_seen_last;
    logic abort_pending;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sample_reset_sync (
        .clk      (clk_free),
        .rst_n    (rst_n),
        .async_in (write_reset_n),
        .sync_out (sample_domain_running)
    );

    assign sample_reset_seen = ~sample_domain_running;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            sample_reset_seen_last <= 1'b1;
            abort_pending          <= 1'b0;
        end else begin
            sample_reset_seen_last <= sample_reset_seen;
            abort_pending          <= (abort_pending | (sample_reset_seen & ~sample_reset_seen_last))
                                    & ~sample_enable;
        end
    end

    assign sample_reset_active = sample_reset_seen | abort_pending;

    // ------------------------------------------------------------------------
    // Read side request, clk_free
    // ------------------------------------------------------------------------
    // The write pointer synchronizer is not cleared. It follows the write
    // pointer to 0 while the write side is in reset, and requests ignore it
    // until sample_reset_active falls.
    logic [3:0] write_gray_synced;
    logic [1:0] cycles_since_sample;
    logic       spacing_met;
    logic       holding_sample;

    sync_2ff #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk      (clk_free),
        .rst_n    (rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_synced)
    );

    // A sample edge follows at least four cycles after the previous one.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            cycles_since_sample <= 2'd3;
        end else if (sample_enable) begin
            cycles_since_sample <= 2'd1;
        end else if (cycles_since_sample != 2'd3) begin
            cycles_since_sample <= cycles_since_sample + 2'd1;
        end
    end

    assign spacing_met    = cycles_since_sample == 2'd3;
    assign holding_sample = write_gray_synced != read_gray;
    assign sample_request = spacing_met & ~sample_enable
                          & (sample_reset_active ? abort_pending : holding_sample);

    // ------------------------------------------------------------------------
    // Read pointer and output register, clk_sample
    // ------------------------------------------------------------------------
    logic [3:0] read_pointer;
    logic [3:0] read_pointer_next;

    assign read_pointer_next = read_pointer + 4'd1;

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (sample_reset_active) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            sample_i      <= '0;
            sample_q      <= '0;
            sample_parity <= 1'b0;
        end else begin
            sample_parity <= ~sample_parity;
            if (!sample_reset_active) begin
                {sample_i, sample_q} <= memory[read_pointer[2:0]];
            end
        end
    end

endmodule
