// ----------------------------------------------------------------------------
// capture_bank.sv : one capture macro with input and read registers
// ----------------------------------------------------------------------------
module capture_bank #(
    parameter int BANK = 0
) (
    input  logic        clk_bank,
    input  logic        rst_n,
    input  logic        write_active,
    input  logic [2:0]  write_bank,
    input  logic [8:0]  write_addr,
    input  logic [23:0] write_data,
    input  logic        read_enable,
    input  logic [11:0] read_address,
    output logic [23:0] bank_read_data
);

    // ------------------------------------------------------------------------
    // Macro input registers
    // ------------------------------------------------------------------------
    // A write is loaded on the first edge after its sample edge and replaced
    // by an idle word on the second, while the macro takes it. Any further
    // edge that the bank branch passes finds an idle word or the current
    // address with its own data, never a stale pair.
    logic        chip_select_n;
    logic        write_enable_n;
    logic [8:0]  addr_inv;
    logic [23:0] data_in;
    logic        write_loaded;
    logic        read_here;
    logic        write_here;

    assign read_here  = read_enable & (read_address[11:9] == 3'(BANK));
    assign write_here = write_active & (write_bank == 3'(BANK)) & ~write_loaded;

    always_ff @(posedge clk_bank or negedge rst_n) begin
        if (!rst_n) begin
            chip_select_n  <= 1'b1;
            write_enable_n <= 1'b1;
            write_loaded   <= 1'b0;
        end else if (read_enable) begin
            chip_select_n  <= ~read_here;
            write_enable_n <= 1'b1;
            write_loaded   <= 1'b0;
        end else begin
            chip_select_n  <= ~write_here;
            write_enable_n <= ~write_here;
            write_loaded   <= write_here;
        end
    end

    always_ff @(posedge clk_bank) begin
        if (read_here) begin
            addr_inv <= ~read_address[8:0];
        end else if (!read_enable && write_here) begin
            addr_inv <= ~write_addr;
            data_in  <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Macro, whole words written
    // ------------------------------------------------------------------------
    logic [7:0]  read_byte_unused;
    logic [23:0] macro_read_data;

    sram_bank u_sram (
        .clk            (clk_bank),
        .chip_select_n  (chip_select_n),
        .write_enable_n (write_enable_n),
        .write_mask_inv (4'b0000),
        .addr_inv       (addr_inv),
        .write_data     ({8'd0, data_in}),
        .read_data      ({read_byte_unused, macro_read_data})
    );

    // ------------------------------------------------------------------------
    // Read capture register
    // ------------------------------------------------------------------------
    // Read data leaves the macro after the falling edge of the edge that took
    // the read, and is captured on the next rising edge.
    logic read_taken;

    always_ff @(posedge clk_bank or negedge rst_n) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
        end else begin
            read_taken <= ~chip_select_n & write_enable_n;
        end
    end

    always_ff @(posedge clk_bank) begin
        if (read_taken) begin
            bank_read_data <= macro_read_data;
        end
    end

endmodule
