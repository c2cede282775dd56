// ----------------------------------------------------------------------------
// estimator_store.sv : store port registers, read capture, APB reads
// ----------------------------------------------------------------------------
module estimator_store (
    input  logic        clk_store,
    input  logic        rst_n,
    input  logic        analysis_active,

    // port 0, reads and writes of the analysis
    input  logic        port0_valid,
    input  logic        port0_write,
    input  logic [7:0]  port0_address,
    input  logic [31:0] port0_data,
    output logic [31:0] port0_read_data,

    // port 1, reads of the analysis
    input  logic        port1_valid,
    input  logic [7:0]  port1_address,
    output logic [31:0] port1_read_data,

    // APB reads outside analysis, on port 1
    input  logic        store_read_request,
    input  logic [7:0]  store_read_address,
    output logic        store_read_ack
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    logic        port0_select_n;
    logic        port0_write_enable_n;
    logic [7:0]  port0_address_inv;
    logic [31:0] port0_write_data;
    logic        port1_select_n;
    logic [7:0]  port1_address_inv;
    logic        apb_issue;
    logic        apb_read_1;
    logic        apb_read_2;

    // one APB read at a time, until the acknowledge follows the request
    assign apb_issue = !analysis_active && store_read_request && !store_read_ack
                    && !apb_read_1 && !apb_read_2;

    always_ff @(posedge clk_store or negedge rst_n) begin
        if (!rst_n) begin
            port0_select_n       <= 1'b1;
            port0_write_enable_n <= 1'b1;
            port1_select_n       <= 1'b1;
        end else begin
            port0_select_n       <= !(port0_valid && analysis_active);
            port0_write_enable_n <= !(port0_valid && port0_write && analysis_active);
            port1_select_n       <= !((port1_valid && analysis_active) || apb_issue);
        end
    end

    always_ff @(posedge clk_store) begin
        port0_address_inv <= ~port0_address;
        port0_write_data  <= port0_data;
        port1_address_inv <= analysis_active ? ~port1_address : ~store_read_address;
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    logic [31:0] port0_macro_data;
    logic [31:0] port1_macro_data;

    sram_store u_store (
        .clk                  (clk_store),
        .port0_select_n       (port0_select_n),
        .port0_write_enable_n (port0_write_enable_n),
        .port0_mask_inv       (4'b0000),
        .port0_addr_inv       (port0_address_inv),
        .port0_write_data     (port0_write_data),
        .port0_read_data      (port0_macro_data),
        .port1_select_n       (port1_select_n),
        .port1_addr_inv       (port1_address_inv),
        .port1_read_data      (port1_macro_data)
    );

    // ------------------------------------------------------------------------
    // Read capture, two edges after the port registers
    // ------------------------------------------------------------------------
    // Read data leaves the macro after the falling edge, so a capture
    // register takes it on the next rising edge. Only reads load them.
    logic port0_read_1;
    logic port0_read_2;
    logic port1_read_1;
    logic port1_read_2;

    always_ff @(posedge clk_store or negedge rst_n) begin
        if (!rst_n) begin
            port0_read_1 <= 1'b0;
            port0_read_2 <= 1'b0;
            port1_read_1 <= 1'b0;
            port1_read_2 <= 1'b0;
            apb_read_1   <= 1'b0;
            apb_read_2   <= 1'b0;
        end else begin
            port0_read_1 <= port0_valid && !port0_write && analysis_active;
            port0_read_2 <= port0_read_1;
            port1_read_1 <= (port1_valid && analysis_active) || apb_issue;
            port1_read_2 <= port1_read_1;
            apb_read_1   <= apb_issue;
            apb_read_2   <= apb_read_1;
        end
    end

    // no reset: store_read_data is this register
    always_ff @(posedge clk_store) begin
        if (port0_read_2) begin
            port0_read_data <= port0_macro_data;
        end
        if (port1_read_2) begin
            port1_read_data <= port1_macro_data;
        end
    end

    // ------------------------------------------------------------------------
    // APB handshake, level request and acknowledge
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_store or negedge rst_n) begin
        if (!rst_n) begin
            store_read_ack <= 1'b0;
        end else begin
            if (apb_read_2) begin
                store_read_ack <= 1'b1;
            end else if (!store_read_request) begin
                store_read_ack <= 1'b0;
            end
        end
    end

endmodule
